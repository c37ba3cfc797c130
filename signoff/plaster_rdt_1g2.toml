include = "signoff/plaster_rdt_1g2.limits.toml"
design = "designs/plaster_rdt.json"

[files]
synth = "build/plaster_rdt/synth/plaster_rdt.v"
def = "build/plaster_rdt/final/plaster_rdt.def"
gds = "build/plaster_rdt/final/plaster_rdt.gds"

# OUTLINE
# Four slices of 161.784 um, the 40 um spine, channels of 6.5 um and edge strips (doc/plan.rst, Sizes): a die of
# 726.192 x 181.73 um.
[[goal]]
figure = "die_area_um2"
max = 131971

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "rdt_slice"
lef = "build/rdt_slice/views/rdt_slice.lef"
gds = "build/rdt_slice/final/rdt_slice.gds"
lib = { slow = "build/rdt_slice/views/rdt_slice_SS.lib", typical = "build/rdt_slice/views/rdt_slice_TT.lib", fast = "build/rdt_slice/views/rdt_slice_FF.lib" }
report = "build/signoff/rdt_slice_1g2/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/plaster_rdt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plaster_rdt.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops and chained after placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["vrd_data[22]", "vrd_data[23]", "vrd_data[24]", "vrd_data[25]", "vrd_data[26]", "vrd_data[27]", "vrd_data[28]", "vrd_data[29]", "vrd_data[30]", "vrd_data[31]"]
reason = "bits 31:22 of the verdict word are zero by the interface, and the port keeps the specification's 32-bit verdict"

[[allow]]
what = "unread_input"
names = ["hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]"]
reason = "bits 95:81 of the header descriptor are reserved and ignored by the interface"

# POWER
# Feed points from the chip's upper grid, one VDD and one VSS point every 50 um along each M9 strap (layer, x, y in um).
# They follow the top grid's M9 straps, so they are taken again from the grid stage's power_sources.toml when the
# slice outline moves.
[power]
sources.VDD = [
    ["M9", 724.116, 112.090], ["M9", 724.116, 78.886], ["M9", 724.116, 101.290], ["M9", 724.116, 89.686],
    ["M9", 724.116, 46.486], ["M9", 724.116, 68.890], ["M9", 724.116, 57.286], ["M9", 724.116, 13.282],
    ["M9", 724.116, 36.490], ["M9", 724.116, 24.886], ["M9", 714.800, 15.865], ["M9", 714.800, 65.865],
    ["M9", 714.800, 115.865], ["M9", 714.800, 165.865], ["M9", 704.000, 15.865], ["M9", 704.000, 65.865],
    ["M9", 704.000, 115.865], ["M9", 704.000, 165.865], ["M9", 693.200, 15.865], ["M9", 693.200, 65.865],
    ["M9", 693.200, 115.865], ["M9", 693.200, 165.865], ["M9", 682.400, 15.865], ["M9", 682.400, 65.865],
    ["M9", 682.400, 115.865], ["M9", 682.400, 165.865], ["M9", 671.600, 15.865], ["M9", 671.600, 65.865],
    ["M9", 671.600, 115.865], ["M9", 671.600, 165.865], ["M9", 660.800, 15.865], ["M9", 660.800, 65.865],
    ["M9", 660.800, 115.865], ["M9", 660.800, 165.865], ["M9", 650.000, 15.865], ["M9", 650.000, 65.865],
    ["M9", 650.000, 115.865], ["M9", 650.000, 165.865], ["M9", 639.200, 15.865], ["M9", 639.200, 65.865],
    ["M9", 639.200, 115.865], ["M9", 639.200, 165.865], ["M9", 628.400, 15.865], ["M9", 628.400, 65.865],
    ["M9", 628.400, 115.865], ["M9", 628.400, 165.865], ["M9", 617.600, 15.865], ["M9", 617.600, 65.865],
    ["M9", 617.600, 115.865], ["M9", 617.600, 165.865], ["M9", 606.800, 15.865], ["M9", 606.800, 65.865],
    ["M9", 606.800, 115.865], ["M9", 606.800, 165.865], ["M9", 596.000, 15.865], ["M9", 596.000, 65.865],
    ["M9", 596.000, 115.865], ["M9", 596.000, 165.865], ["M9", 585.200, 15.865], ["M9", 585.200, 65.865],
    ["M9", 585.200, 115.865], ["M9", 585.200, 165.865], ["M9", 574.400, 15.865], ["M9", 574.400, 65.865],
    ["M9", 574.400, 115.865], ["M9", 574.400, 165.865], ["M9", 563.600, 15.865], ["M9", 563.600, 65.865],
    ["M9", 563.600, 115.865], ["M9", 563.600, 165.865], ["M9", 552.800, 15.865], ["M9", 552.800, 65.865],
    ["M9", 552.800, 115.865], ["M9", 552.800, 165.865], ["M9", 542.000, 15.865], ["M9", 542.000, 65.865],
    ["M9", 542.000, 115.865], ["M9", 542.000, 165.865], ["M9", 531.200, 15.865], ["M9", 531.200, 65.865],
    ["M9", 531.200, 115.865], ["M9", 531.200, 165.865], ["M9", 520.400, 15.865], ["M9", 520.400, 65.865],
    ["M9", 520.400, 115.865], ["M9", 520.400, 165.865], ["M9", 509.600, 15.865], ["M9", 509.600, 65.865],
    ["M9", 509.600, 115.865], ["M9", 509.600, 165.865], ["M9", 498.800, 15.865], ["M9", 498.800, 65.865],
    ["M9", 498.800, 115.865], ["M9", 498.800, 165.865], ["M9", 488.000, 15.865], ["M9", 488.000, 65.865],
    ["M9", 488.000, 115.865], ["M9", 488.000, 165.865], ["M9", 477.200, 15.865], ["M9", 477.200, 65.865],
    ["M9", 477.200, 115.865], ["M9", 477.200, 165.865], ["M9", 466.400, 15.865], ["M9", 466.400, 65.865],
    ["M9", 466.400, 115.865], ["M9", 466.400, 165.865], ["M9", 455.600, 15.865], ["M9", 455.600, 65.865],
    ["M9", 455.600, 115.865], ["M9", 455.600, 165.865], ["M9", 444.800, 15.865], ["M9", 444.800, 65.865],
    ["M9", 444.800, 115.865], ["M9", 444.800, 165.865], ["M9", 434.000, 15.865], ["M9", 434.000, 65.865],
    ["M9", 434.000, 115.865], ["M9", 434.000, 165.865], ["M9", 423.200, 15.865], ["M9", 423.200, 65.865],
    ["M9", 423.200, 115.865], ["M9", 423.200, 165.865], ["M9", 412.400, 15.865], ["M9", 412.400, 65.865],
    ["M9", 412.400, 115.865], ["M9", 412.400, 165.865], ["M9", 401.600, 15.865], ["M9", 401.600, 65.865],
    ["M9", 401.600, 115.865], ["M9", 401.600, 165.865], ["M9", 390.800, 15.865], ["M9", 390.800, 65.865],
    ["M9", 390.800, 115.865], ["M9", 390.800, 165.865], ["M9", 380.000, 15.865], ["M9", 380.000, 65.865],
    ["M9", 380.000, 115.865], ["M9", 380.000, 165.865], ["M9", 369.200, 15.865], ["M9", 369.200, 65.865],
    ["M9", 369.200, 115.865], ["M9", 369.200, 165.865], ["M9", 358.400, 15.865], ["M9", 358.400, 65.865],
    ["M9", 358.400, 115.865], ["M9", 358.400, 165.865], ["M9", 347.600, 15.865], ["M9", 347.600, 65.865],
    ["M9", 347.600, 115.865], ["M9", 347.600, 165.865], ["M9", 336.800, 15.865], ["M9", 336.800, 65.865],
    ["M9", 336.800, 115.865], ["M9", 336.800, 165.865], ["M9", 326.000, 15.865], ["M9", 326.000, 65.865],
    ["M9", 326.000, 115.865], ["M9", 326.000, 165.865], ["M9", 315.200, 15.865], ["M9", 315.200, 65.865],
    ["M9", 315.200, 115.865], ["M9", 315.200, 165.865], ["M9", 304.400, 15.865], ["M9", 304.400, 65.865],
    ["M9", 304.400, 115.865], ["M9", 304.400, 165.865], ["M9", 293.600, 15.865], ["M9", 293.600, 65.865],
    ["M9", 293.600, 115.865], ["M9", 293.600, 165.865], ["M9", 282.800, 15.865], ["M9", 282.800, 65.865],
    ["M9", 282.800, 115.865], ["M9", 282.800, 165.865], ["M9", 272.000, 15.865], ["M9", 272.000, 65.865],
    ["M9", 272.000, 115.865], ["M9", 272.000, 165.865], ["M9", 261.200, 15.865], ["M9", 261.200, 65.865],
    ["M9", 261.200, 115.865], ["M9", 261.200, 165.865], ["M9", 250.400, 15.865], ["M9", 250.400, 65.865],
    ["M9", 250.400, 115.865], ["M9", 250.400, 165.865], ["M9", 239.600, 15.865], ["M9", 239.600, 65.865],
    ["M9", 239.600, 115.865], ["M9", 239.600, 165.865], ["M9", 228.800, 15.865], ["M9", 228.800, 65.865],
    ["M9", 228.800, 115.865], ["M9", 228.800, 165.865], ["M9", 218.000, 15.865], ["M9", 218.000, 65.865],
    ["M9", 218.000, 115.865], ["M9", 218.000, 165.865], ["M9", 207.200, 15.865], ["M9", 207.200, 65.865],
    ["M9", 207.200, 115.865], ["M9", 207.200, 165.865], ["M9", 196.400, 15.865], ["M9", 196.400, 65.865],
    ["M9", 196.400, 115.865], ["M9", 196.400, 165.865], ["M9", 185.600, 15.865], ["M9", 185.600, 65.865],
    ["M9", 185.600, 115.865], ["M9", 185.600, 165.865], ["M9", 174.800, 15.865], ["M9", 174.800, 65.865],
    ["M9", 174.800, 115.865], ["M9", 174.800, 165.865], ["M9", 164.000, 15.865], ["M9", 164.000, 65.865],
    ["M9", 164.000, 115.865], ["M9", 164.000, 165.865], ["M9", 153.200, 15.865], ["M9", 153.200, 65.865],
    ["M9", 153.200, 115.865], ["M9", 153.200, 165.865], ["M9", 142.400, 15.865], ["M9", 142.400, 65.865],
    ["M9", 142.400, 115.865], ["M9", 142.400, 165.865], ["M9", 131.600, 15.865], ["M9", 131.600, 65.865],
    ["M9", 131.600, 115.865], ["M9", 131.600, 165.865], ["M9", 120.800, 15.865], ["M9", 120.800, 65.865],
    ["M9", 120.800, 115.865], ["M9", 120.800, 165.865], ["M9", 110.000, 15.865], ["M9", 110.000, 65.865],
    ["M9", 110.000, 115.865], ["M9", 110.000, 165.865], ["M9", 99.200, 15.865], ["M9", 99.200, 65.865],
    ["M9", 99.200, 115.865], ["M9", 99.200, 165.865], ["M9", 88.400, 15.865], ["M9", 88.400, 65.865],
    ["M9", 88.400, 115.865], ["M9", 88.400, 165.865], ["M9", 77.600, 15.865], ["M9", 77.600, 65.865],
    ["M9", 77.600, 115.865], ["M9", 77.600, 165.865], ["M9", 66.800, 15.865], ["M9", 66.800, 65.865],
    ["M9", 66.800, 115.865], ["M9", 66.800, 165.865], ["M9", 56.000, 15.865], ["M9", 56.000, 65.865],
    ["M9", 56.000, 115.865], ["M9", 56.000, 165.865], ["M9", 45.200, 15.865], ["M9", 45.200, 65.865],
    ["M9", 45.200, 115.865], ["M9", 45.200, 165.865], ["M9", 34.400, 15.865], ["M9", 34.400, 65.865],
    ["M9", 34.400, 115.865], ["M9", 34.400, 165.865], ["M9", 23.600, 15.865], ["M9", 23.600, 65.865],
    ["M9", 23.600, 115.865], ["M9", 23.600, 165.865], ["M9", 12.800, 15.865], ["M9", 12.800, 65.865],
    ["M9", 12.800, 115.865], ["M9", 12.800, 165.865], ["M9", 2.000, 15.865], ["M9", 2.000, 65.865],
    ["M9", 2.000, 115.865], ["M9", 2.000, 165.865]
]
sources.VSS = [
    ["M9", 720.200, 15.865], ["M9", 720.200, 65.865], ["M9", 720.200, 115.865], ["M9", 720.200, 165.865],
    ["M9", 709.400, 15.865], ["M9", 709.400, 65.865], ["M9", 709.400, 115.865], ["M9", 709.400, 165.865],
    ["M9", 698.600, 15.865], ["M9", 698.600, 65.865], ["M9", 698.600, 115.865], ["M9", 698.600, 165.865],
    ["M9", 687.800, 15.865], ["M9", 687.800, 65.865], ["M9", 687.800, 115.865], ["M9", 687.800, 165.865],
    ["M9", 677.000, 15.865], ["M9", 677.000, 65.865], ["M9", 677.000, 115.865], ["M9", 677.000, 165.865],
    ["M9", 666.200, 15.865], ["M9", 666.200, 65.865], ["M9", 666.200, 115.865], ["M9", 666.200, 165.865],
    ["M9", 655.400, 15.865], ["M9", 655.400, 65.865], ["M9", 655.400, 115.865], ["M9", 655.400, 165.865],
    ["M9", 644.600, 15.865], ["M9", 644.600, 65.865], ["M9", 644.600, 115.865], ["M9", 644.600, 165.865],
    ["M9", 633.800, 15.865], ["M9", 633.800, 65.865], ["M9", 633.800, 115.865], ["M9", 633.800, 165.865],
    ["M9", 623.000, 15.865], ["M9", 623.000, 65.865], ["M9", 623.000, 115.865], ["M9", 623.000, 165.865],
    ["M9", 612.200, 15.865], ["M9", 612.200, 65.865], ["M9", 612.200, 115.865], ["M9", 612.200, 165.865],
    ["M9", 601.400, 15.865], ["M9", 601.400, 65.865], ["M9", 601.400, 115.865], ["M9", 601.400, 165.865],
    ["M9", 590.600, 15.865], ["M9", 590.600, 65.865], ["M9", 590.600, 115.865], ["M9", 590.600, 165.865],
    ["M9", 579.800, 15.865], ["M9", 579.800, 65.865], ["M9", 579.800, 115.865], ["M9", 579.800, 165.865],
    ["M9", 569.000, 15.865], ["M9", 569.000, 65.865], ["M9", 569.000, 115.865], ["M9", 569.000, 165.865],
    ["M9", 558.200, 15.865], ["M9", 558.200, 65.865], ["M9", 558.200, 115.865], ["M9", 558.200, 165.865],
    ["M9", 547.400, 15.865], ["M9", 547.400, 65.865], ["M9", 547.400, 115.865], ["M9", 547.400, 165.865],
    ["M9", 536.600, 15.865], ["M9", 536.600, 65.865], ["M9", 536.600, 115.865], ["M9", 536.600, 165.865],
    ["M9", 525.800, 15.865], ["M9", 525.800, 65.865], ["M9", 525.800, 115.865], ["M9", 525.800, 165.865],
    ["M9", 515.000, 15.865], ["M9", 515.000, 65.865], ["M9", 515.000, 115.865], ["M9", 515.000, 165.865],
    ["M9", 504.200, 15.865], ["M9", 504.200, 65.865], ["M9", 504.200, 115.865], ["M9", 504.200, 165.865],
    ["M9", 493.400, 15.865], ["M9", 493.400, 65.865], ["M9", 493.400, 115.865], ["M9", 493.400, 165.865],
    ["M9", 482.600, 15.865], ["M9", 482.600, 65.865], ["M9", 482.600, 115.865], ["M9", 482.600, 165.865],
    ["M9", 471.800, 15.865], ["M9", 471.800, 65.865], ["M9", 471.800, 115.865], ["M9", 471.800, 165.865],
    ["M9", 461.000, 15.865], ["M9", 461.000, 65.865], ["M9", 461.000, 115.865], ["M9", 461.000, 165.865],
    ["M9", 450.200, 15.865], ["M9", 450.200, 65.865], ["M9", 450.200, 115.865], ["M9", 450.200, 165.865],
    ["M9", 439.400, 15.865], ["M9", 439.400, 65.865], ["M9", 439.400, 115.865], ["M9", 439.400, 165.865],
    ["M9", 428.600, 15.865], ["M9", 428.600, 65.865], ["M9", 428.600, 115.865], ["M9", 428.600, 165.865],
    ["M9", 417.800, 15.865], ["M9", 417.800, 65.865], ["M9", 417.800, 115.865], ["M9", 417.800, 165.865],
    ["M9", 407.000, 15.865], ["M9", 407.000, 65.865], ["M9", 407.000, 115.865], ["M9", 407.000, 165.865],
    ["M9", 396.200, 15.865], ["M9", 396.200, 65.865], ["M9", 396.200, 115.865], ["M9", 396.200, 165.865],
    ["M9", 385.400, 15.865], ["M9", 385.400, 65.865], ["M9", 385.400, 115.865], ["M9", 385.400, 165.865],
    ["M9", 374.600, 15.865], ["M9", 374.600, 65.865], ["M9", 374.600, 115.865], ["M9", 374.600, 165.865],
    ["M9", 363.800, 15.865], ["M9", 363.800, 65.865], ["M9", 363.800, 115.865], ["M9", 363.800, 165.865],
    ["M9", 353.000, 15.865], ["M9", 353.000, 65.865], ["M9", 353.000, 115.865], ["M9", 353.000, 165.865],
    ["M9", 342.200, 15.865], ["M9", 342.200, 65.865], ["M9", 342.200, 115.865], ["M9", 342.200, 165.865],
    ["M9", 331.400, 15.865], ["M9", 331.400, 65.865], ["M9", 331.400, 115.865], ["M9", 331.400, 165.865],
    ["M9", 320.600, 15.865], ["M9", 320.600, 65.865], ["M9", 320.600, 115.865], ["M9", 320.600, 165.865],
    ["M9", 309.800, 15.865], ["M9", 309.800, 65.865], ["M9", 309.800, 115.865], ["M9", 309.800, 165.865],
    ["M9", 299.000, 15.865], ["M9", 299.000, 65.865], ["M9", 299.000, 115.865], ["M9", 299.000, 165.865],
    ["M9", 288.200, 15.865], ["M9", 288.200, 65.865], ["M9", 288.200, 115.865], ["M9", 288.200, 165.865],
    ["M9", 277.400, 15.865], ["M9", 277.400, 65.865], ["M9", 277.400, 115.865], ["M9", 277.400, 165.865],
    ["M9", 266.600, 15.865], ["M9", 266.600, 65.865], ["M9", 266.600, 115.865], ["M9", 266.600, 165.865],
    ["M9", 255.800, 15.865], ["M9", 255.800, 65.865], ["M9", 255.800, 115.865], ["M9", 255.800, 165.865],
    ["M9", 245.000, 15.865], ["M9", 245.000, 65.865], ["M9", 245.000, 115.865], ["M9", 245.000, 165.865],
    ["M9", 234.200, 15.865], ["M9", 234.200, 65.865], ["M9", 234.200, 115.865], ["M9", 234.200, 165.865],
    ["M9", 223.400, 15.865], ["M9", 223.400, 65.865], ["M9", 223.400, 115.865], ["M9", 223.400, 165.865],
    ["M9", 212.600, 15.865], ["M9", 212.600, 65.865], ["M9", 212.600, 115.865], ["M9", 212.600, 165.865],
    ["M9", 201.800, 15.865], ["M9", 201.800, 65.865], ["M9", 201.800, 115.865], ["M9", 201.800, 165.865],
    ["M9", 191.000, 15.865], ["M9", 191.000, 65.865], ["M9", 191.000, 115.865], ["M9", 191.000, 165.865],
    ["M9", 180.200, 15.865], ["M9", 180.200, 65.865], ["M9", 180.200, 115.865], ["M9", 180.200, 165.865],
    ["M9", 169.400, 15.865], ["M9", 169.400, 65.865], ["M9", 169.400, 115.865], ["M9", 169.400, 165.865],
    ["M9", 158.600, 15.865], ["M9", 158.600, 65.865], ["M9", 158.600, 115.865], ["M9", 158.600, 165.865],
    ["M9", 147.800, 15.865], ["M9", 147.800, 65.865], ["M9", 147.800, 115.865], ["M9", 147.800, 165.865],
    ["M9", 137.000, 15.865], ["M9", 137.000, 65.865], ["M9", 137.000, 115.865], ["M9", 137.000, 165.865],
    ["M9", 126.200, 15.865], ["M9", 126.200, 65.865], ["M9", 126.200, 115.865], ["M9", 126.200, 165.865],
    ["M9", 115.400, 15.865], ["M9", 115.400, 65.865], ["M9", 115.400, 115.865], ["M9", 115.400, 165.865],
    ["M9", 104.600, 15.865], ["M9", 104.600, 65.865], ["M9", 104.600, 115.865], ["M9", 104.600, 165.865],
    ["M9", 93.800, 15.865], ["M9", 93.800, 65.865], ["M9", 93.800, 115.865], ["M9", 93.800, 165.865],
    ["M9", 83.000, 15.865], ["M9", 83.000, 65.865], ["M9", 83.000, 115.865], ["M9", 83.000, 165.865],
    ["M9", 72.200, 15.865], ["M9", 72.200, 65.865], ["M9", 72.200, 115.865], ["M9", 72.200, 165.865],
    ["M9", 61.400, 15.865], ["M9", 61.400, 65.865], ["M9", 61.400, 115.865], ["M9", 61.400, 165.865],
    ["M9", 50.600, 15.865], ["M9", 50.600, 65.865], ["M9", 50.600, 115.865], ["M9", 50.600, 165.865],
    ["M9", 39.800, 15.865], ["M9", 39.800, 65.865], ["M9", 39.800, 115.865], ["M9", 39.800, 165.865],
    ["M9", 29.000, 15.865], ["M9", 29.000, 65.865], ["M9", 29.000, 115.865], ["M9", 29.000, 165.865],
    ["M9", 18.200, 15.865], ["M9", 18.200, 65.865], ["M9", 18.200, 115.865], ["M9", 18.200, 165.865],
    ["M9", 7.400, 15.865], ["M9", 7.400, 65.865], ["M9", 7.400, 115.865], ["M9", 7.400, 165.865]
]

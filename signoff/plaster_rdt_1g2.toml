include = "signoff/plaster_rdt_1g2.limits.toml"
design = "designs/plaster_rdt.json"

[files]
synth = "build/plaster_rdt/synth/plaster_rdt.v"
def = "build/plaster_rdt/final/plaster_rdt.def"
gds = "build/plaster_rdt/final/plaster_rdt.gds"

# OUTLINE
# Four slices of 161.784 um, the 40 um spine, channels of 6.5 um and edge strips (doc/plan.rst, Sizes): a die of
# 726.192 x 182.81 um.
[[goal]]
figure = "die_area_um2"
max = 132756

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
    ["M9", 724.116, 36.490], ["M9", 724.116, 24.886], ["M9", 714.800, 16.405], ["M9", 714.800, 66.405],
    ["M9", 714.800, 116.405], ["M9", 714.800, 166.405], ["M9", 704.000, 16.405], ["M9", 704.000, 66.405],
    ["M9", 704.000, 116.405], ["M9", 704.000, 166.405], ["M9", 693.200, 16.405], ["M9", 693.200, 66.405],
    ["M9", 693.200, 116.405], ["M9", 693.200, 166.405], ["M9", 682.400, 16.405], ["M9", 682.400, 66.405],
    ["M9", 682.400, 116.405], ["M9", 682.400, 166.405], ["M9", 671.600, 16.405], ["M9", 671.600, 66.405],
    ["M9", 671.600, 116.405], ["M9", 671.600, 166.405], ["M9", 660.800, 16.405], ["M9", 660.800, 66.405],
    ["M9", 660.800, 116.405], ["M9", 660.800, 166.405], ["M9", 650.000, 16.405], ["M9", 650.000, 66.405],
    ["M9", 650.000, 116.405], ["M9", 650.000, 166.405], ["M9", 639.200, 16.405], ["M9", 639.200, 66.405],
    ["M9", 639.200, 116.405], ["M9", 639.200, 166.405], ["M9", 628.400, 16.405], ["M9", 628.400, 66.405],
    ["M9", 628.400, 116.405], ["M9", 628.400, 166.405], ["M9", 617.600, 16.405], ["M9", 617.600, 66.405],
    ["M9", 617.600, 116.405], ["M9", 617.600, 166.405], ["M9", 606.800, 16.405], ["M9", 606.800, 66.405],
    ["M9", 606.800, 116.405], ["M9", 606.800, 166.405], ["M9", 596.000, 16.405], ["M9", 596.000, 66.405],
    ["M9", 596.000, 116.405], ["M9", 596.000, 166.405], ["M9", 585.200, 16.405], ["M9", 585.200, 66.405],
    ["M9", 585.200, 116.405], ["M9", 585.200, 166.405], ["M9", 574.400, 16.405], ["M9", 574.400, 66.405],
    ["M9", 574.400, 116.405], ["M9", 574.400, 166.405], ["M9", 563.600, 16.405], ["M9", 563.600, 66.405],
    ["M9", 563.600, 116.405], ["M9", 563.600, 166.405], ["M9", 552.800, 16.405], ["M9", 552.800, 66.405],
    ["M9", 552.800, 116.405], ["M9", 552.800, 166.405], ["M9", 542.000, 16.405], ["M9", 542.000, 66.405],
    ["M9", 542.000, 116.405], ["M9", 542.000, 166.405], ["M9", 531.200, 16.405], ["M9", 531.200, 66.405],
    ["M9", 531.200, 116.405], ["M9", 531.200, 166.405], ["M9", 520.400, 16.405], ["M9", 520.400, 66.405],
    ["M9", 520.400, 116.405], ["M9", 520.400, 166.405], ["M9", 509.600, 16.405], ["M9", 509.600, 66.405],
    ["M9", 509.600, 116.405], ["M9", 509.600, 166.405], ["M9", 498.800, 16.405], ["M9", 498.800, 66.405],
    ["M9", 498.800, 116.405], ["M9", 498.800, 166.405], ["M9", 488.000, 16.405], ["M9", 488.000, 66.405],
    ["M9", 488.000, 116.405], ["M9", 488.000, 166.405], ["M9", 477.200, 16.405], ["M9", 477.200, 66.405],
    ["M9", 477.200, 116.405], ["M9", 477.200, 166.405], ["M9", 466.400, 16.405], ["M9", 466.400, 66.405],
    ["M9", 466.400, 116.405], ["M9", 466.400, 166.405], ["M9", 455.600, 16.405], ["M9", 455.600, 66.405],
    ["M9", 455.600, 116.405], ["M9", 455.600, 166.405], ["M9", 444.800, 16.405], ["M9", 444.800, 66.405],
    ["M9", 444.800, 116.405], ["M9", 444.800, 166.405], ["M9", 434.000, 16.405], ["M9", 434.000, 66.405],
    ["M9", 434.000, 116.405], ["M9", 434.000, 166.405], ["M9", 423.200, 16.405], ["M9", 423.200, 66.405],
    ["M9", 423.200, 116.405], ["M9", 423.200, 166.405], ["M9", 412.400, 16.405], ["M9", 412.400, 66.405],
    ["M9", 412.400, 116.405], ["M9", 412.400, 166.405], ["M9", 401.600, 16.405], ["M9", 401.600, 66.405],
    ["M9", 401.600, 116.405], ["M9", 401.600, 166.405], ["M9", 390.800, 16.405], ["M9", 390.800, 66.405],
    ["M9", 390.800, 116.405], ["M9", 390.800, 166.405], ["M9", 380.000, 16.405], ["M9", 380.000, 66.405],
    ["M9", 380.000, 116.405], ["M9", 380.000, 166.405], ["M9", 369.200, 16.405], ["M9", 369.200, 66.405],
    ["M9", 369.200, 116.405], ["M9", 369.200, 166.405], ["M9", 358.400, 16.405], ["M9", 358.400, 66.405],
    ["M9", 358.400, 116.405], ["M9", 358.400, 166.405], ["M9", 347.600, 16.405], ["M9", 347.600, 66.405],
    ["M9", 347.600, 116.405], ["M9", 347.600, 166.405], ["M9", 336.800, 16.405], ["M9", 336.800, 66.405],
    ["M9", 336.800, 116.405], ["M9", 336.800, 166.405], ["M9", 326.000, 16.405], ["M9", 326.000, 66.405],
    ["M9", 326.000, 116.405], ["M9", 326.000, 166.405], ["M9", 315.200, 16.405], ["M9", 315.200, 66.405],
    ["M9", 315.200, 116.405], ["M9", 315.200, 166.405], ["M9", 304.400, 16.405], ["M9", 304.400, 66.405],
    ["M9", 304.400, 116.405], ["M9", 304.400, 166.405], ["M9", 293.600, 16.405], ["M9", 293.600, 66.405],
    ["M9", 293.600, 116.405], ["M9", 293.600, 166.405], ["M9", 282.800, 16.405], ["M9", 282.800, 66.405],
    ["M9", 282.800, 116.405], ["M9", 282.800, 166.405], ["M9", 272.000, 16.405], ["M9", 272.000, 66.405],
    ["M9", 272.000, 116.405], ["M9", 272.000, 166.405], ["M9", 261.200, 16.405], ["M9", 261.200, 66.405],
    ["M9", 261.200, 116.405], ["M9", 261.200, 166.405], ["M9", 250.400, 16.405], ["M9", 250.400, 66.405],
    ["M9", 250.400, 116.405], ["M9", 250.400, 166.405], ["M9", 239.600, 16.405], ["M9", 239.600, 66.405],
    ["M9", 239.600, 116.405], ["M9", 239.600, 166.405], ["M9", 228.800, 16.405], ["M9", 228.800, 66.405],
    ["M9", 228.800, 116.405], ["M9", 228.800, 166.405], ["M9", 218.000, 16.405], ["M9", 218.000, 66.405],
    ["M9", 218.000, 116.405], ["M9", 218.000, 166.405], ["M9", 207.200, 16.405], ["M9", 207.200, 66.405],
    ["M9", 207.200, 116.405], ["M9", 207.200, 166.405], ["M9", 196.400, 16.405], ["M9", 196.400, 66.405],
    ["M9", 196.400, 116.405], ["M9", 196.400, 166.405], ["M9", 185.600, 16.405], ["M9", 185.600, 66.405],
    ["M9", 185.600, 116.405], ["M9", 185.600, 166.405], ["M9", 174.800, 16.405], ["M9", 174.800, 66.405],
    ["M9", 174.800, 116.405], ["M9", 174.800, 166.405], ["M9", 164.000, 16.405], ["M9", 164.000, 66.405],
    ["M9", 164.000, 116.405], ["M9", 164.000, 166.405], ["M9", 153.200, 16.405], ["M9", 153.200, 66.405],
    ["M9", 153.200, 116.405], ["M9", 153.200, 166.405], ["M9", 142.400, 16.405], ["M9", 142.400, 66.405],
    ["M9", 142.400, 116.405], ["M9", 142.400, 166.405], ["M9", 131.600, 16.405], ["M9", 131.600, 66.405],
    ["M9", 131.600, 116.405], ["M9", 131.600, 166.405], ["M9", 120.800, 16.405], ["M9", 120.800, 66.405],
    ["M9", 120.800, 116.405], ["M9", 120.800, 166.405], ["M9", 110.000, 16.405], ["M9", 110.000, 66.405],
    ["M9", 110.000, 116.405], ["M9", 110.000, 166.405], ["M9", 99.200, 16.405], ["M9", 99.200, 66.405],
    ["M9", 99.200, 116.405], ["M9", 99.200, 166.405], ["M9", 88.400, 16.405], ["M9", 88.400, 66.405],
    ["M9", 88.400, 116.405], ["M9", 88.400, 166.405], ["M9", 77.600, 16.405], ["M9", 77.600, 66.405],
    ["M9", 77.600, 116.405], ["M9", 77.600, 166.405], ["M9", 66.800, 16.405], ["M9", 66.800, 66.405],
    ["M9", 66.800, 116.405], ["M9", 66.800, 166.405], ["M9", 56.000, 16.405], ["M9", 56.000, 66.405],
    ["M9", 56.000, 116.405], ["M9", 56.000, 166.405], ["M9", 45.200, 16.405], ["M9", 45.200, 66.405],
    ["M9", 45.200, 116.405], ["M9", 45.200, 166.405], ["M9", 34.400, 16.405], ["M9", 34.400, 66.405],
    ["M9", 34.400, 116.405], ["M9", 34.400, 166.405], ["M9", 23.600, 16.405], ["M9", 23.600, 66.405],
    ["M9", 23.600, 116.405], ["M9", 23.600, 166.405], ["M9", 12.800, 16.405], ["M9", 12.800, 66.405],
    ["M9", 12.800, 116.405], ["M9", 12.800, 166.405], ["M9", 2.000, 16.405], ["M9", 2.000, 66.405],
    ["M9", 2.000, 116.405], ["M9", 2.000, 166.405]
]
sources.VSS = [
    ["M9", 720.200, 16.405], ["M9", 720.200, 66.405], ["M9", 720.200, 116.405], ["M9", 720.200, 166.405],
    ["M9", 709.400, 16.405], ["M9", 709.400, 66.405], ["M9", 709.400, 116.405], ["M9", 709.400, 166.405],
    ["M9", 698.600, 16.405], ["M9", 698.600, 66.405], ["M9", 698.600, 116.405], ["M9", 698.600, 166.405],
    ["M9", 687.800, 16.405], ["M9", 687.800, 66.405], ["M9", 687.800, 116.405], ["M9", 687.800, 166.405],
    ["M9", 677.000, 16.405], ["M9", 677.000, 66.405], ["M9", 677.000, 116.405], ["M9", 677.000, 166.405],
    ["M9", 666.200, 16.405], ["M9", 666.200, 66.405], ["M9", 666.200, 116.405], ["M9", 666.200, 166.405],
    ["M9", 655.400, 16.405], ["M9", 655.400, 66.405], ["M9", 655.400, 116.405], ["M9", 655.400, 166.405],
    ["M9", 644.600, 16.405], ["M9", 644.600, 66.405], ["M9", 644.600, 116.405], ["M9", 644.600, 166.405],
    ["M9", 633.800, 16.405], ["M9", 633.800, 66.405], ["M9", 633.800, 116.405], ["M9", 633.800, 166.405],
    ["M9", 623.000, 16.405], ["M9", 623.000, 66.405], ["M9", 623.000, 116.405], ["M9", 623.000, 166.405],
    ["M9", 612.200, 16.405], ["M9", 612.200, 66.405], ["M9", 612.200, 116.405], ["M9", 612.200, 166.405],
    ["M9", 601.400, 16.405], ["M9", 601.400, 66.405], ["M9", 601.400, 116.405], ["M9", 601.400, 166.405],
    ["M9", 590.600, 16.405], ["M9", 590.600, 66.405], ["M9", 590.600, 116.405], ["M9", 590.600, 166.405],
    ["M9", 579.800, 16.405], ["M9", 579.800, 66.405], ["M9", 579.800, 116.405], ["M9", 579.800, 166.405],
    ["M9", 569.000, 16.405], ["M9", 569.000, 66.405], ["M9", 569.000, 116.405], ["M9", 569.000, 166.405],
    ["M9", 558.200, 16.405], ["M9", 558.200, 66.405], ["M9", 558.200, 116.405], ["M9", 558.200, 166.405],
    ["M9", 547.400, 16.405], ["M9", 547.400, 66.405], ["M9", 547.400, 116.405], ["M9", 547.400, 166.405],
    ["M9", 536.600, 16.405], ["M9", 536.600, 66.405], ["M9", 536.600, 116.405], ["M9", 536.600, 166.405],
    ["M9", 525.800, 16.405], ["M9", 525.800, 66.405], ["M9", 525.800, 116.405], ["M9", 525.800, 166.405],
    ["M9", 515.000, 16.405], ["M9", 515.000, 66.405], ["M9", 515.000, 116.405], ["M9", 515.000, 166.405],
    ["M9", 504.200, 16.405], ["M9", 504.200, 66.405], ["M9", 504.200, 116.405], ["M9", 504.200, 166.405],
    ["M9", 493.400, 16.405], ["M9", 493.400, 66.405], ["M9", 493.400, 116.405], ["M9", 493.400, 166.405],
    ["M9", 482.600, 16.405], ["M9", 482.600, 66.405], ["M9", 482.600, 116.405], ["M9", 482.600, 166.405],
    ["M9", 471.800, 16.405], ["M9", 471.800, 66.405], ["M9", 471.800, 116.405], ["M9", 471.800, 166.405],
    ["M9", 461.000, 16.405], ["M9", 461.000, 66.405], ["M9", 461.000, 116.405], ["M9", 461.000, 166.405],
    ["M9", 450.200, 16.405], ["M9", 450.200, 66.405], ["M9", 450.200, 116.405], ["M9", 450.200, 166.405],
    ["M9", 439.400, 16.405], ["M9", 439.400, 66.405], ["M9", 439.400, 116.405], ["M9", 439.400, 166.405],
    ["M9", 428.600, 16.405], ["M9", 428.600, 66.405], ["M9", 428.600, 116.405], ["M9", 428.600, 166.405],
    ["M9", 417.800, 16.405], ["M9", 417.800, 66.405], ["M9", 417.800, 116.405], ["M9", 417.800, 166.405],
    ["M9", 407.000, 16.405], ["M9", 407.000, 66.405], ["M9", 407.000, 116.405], ["M9", 407.000, 166.405],
    ["M9", 396.200, 16.405], ["M9", 396.200, 66.405], ["M9", 396.200, 116.405], ["M9", 396.200, 166.405],
    ["M9", 385.400, 16.405], ["M9", 385.400, 66.405], ["M9", 385.400, 116.405], ["M9", 385.400, 166.405],
    ["M9", 374.600, 16.405], ["M9", 374.600, 66.405], ["M9", 374.600, 116.405], ["M9", 374.600, 166.405],
    ["M9", 363.800, 16.405], ["M9", 363.800, 66.405], ["M9", 363.800, 116.405], ["M9", 363.800, 166.405],
    ["M9", 353.000, 16.405], ["M9", 353.000, 66.405], ["M9", 353.000, 116.405], ["M9", 353.000, 166.405],
    ["M9", 342.200, 16.405], ["M9", 342.200, 66.405], ["M9", 342.200, 116.405], ["M9", 342.200, 166.405],
    ["M9", 331.400, 16.405], ["M9", 331.400, 66.405], ["M9", 331.400, 116.405], ["M9", 331.400, 166.405],
    ["M9", 320.600, 16.405], ["M9", 320.600, 66.405], ["M9", 320.600, 116.405], ["M9", 320.600, 166.405],
    ["M9", 309.800, 16.405], ["M9", 309.800, 66.405], ["M9", 309.800, 116.405], ["M9", 309.800, 166.405],
    ["M9", 299.000, 16.405], ["M9", 299.000, 66.405], ["M9", 299.000, 116.405], ["M9", 299.000, 166.405],
    ["M9", 288.200, 16.405], ["M9", 288.200, 66.405], ["M9", 288.200, 116.405], ["M9", 288.200, 166.405],
    ["M9", 277.400, 16.405], ["M9", 277.400, 66.405], ["M9", 277.400, 116.405], ["M9", 277.400, 166.405],
    ["M9", 266.600, 16.405], ["M9", 266.600, 66.405], ["M9", 266.600, 116.405], ["M9", 266.600, 166.405],
    ["M9", 255.800, 16.405], ["M9", 255.800, 66.405], ["M9", 255.800, 116.405], ["M9", 255.800, 166.405],
    ["M9", 245.000, 16.405], ["M9", 245.000, 66.405], ["M9", 245.000, 116.405], ["M9", 245.000, 166.405],
    ["M9", 234.200, 16.405], ["M9", 234.200, 66.405], ["M9", 234.200, 116.405], ["M9", 234.200, 166.405],
    ["M9", 223.400, 16.405], ["M9", 223.400, 66.405], ["M9", 223.400, 116.405], ["M9", 223.400, 166.405],
    ["M9", 212.600, 16.405], ["M9", 212.600, 66.405], ["M9", 212.600, 116.405], ["M9", 212.600, 166.405],
    ["M9", 201.800, 16.405], ["M9", 201.800, 66.405], ["M9", 201.800, 116.405], ["M9", 201.800, 166.405],
    ["M9", 191.000, 16.405], ["M9", 191.000, 66.405], ["M9", 191.000, 116.405], ["M9", 191.000, 166.405],
    ["M9", 180.200, 16.405], ["M9", 180.200, 66.405], ["M9", 180.200, 116.405], ["M9", 180.200, 166.405],
    ["M9", 169.400, 16.405], ["M9", 169.400, 66.405], ["M9", 169.400, 116.405], ["M9", 169.400, 166.405],
    ["M9", 158.600, 16.405], ["M9", 158.600, 66.405], ["M9", 158.600, 116.405], ["M9", 158.600, 166.405],
    ["M9", 147.800, 16.405], ["M9", 147.800, 66.405], ["M9", 147.800, 116.405], ["M9", 147.800, 166.405],
    ["M9", 137.000, 16.405], ["M9", 137.000, 66.405], ["M9", 137.000, 116.405], ["M9", 137.000, 166.405],
    ["M9", 126.200, 16.405], ["M9", 126.200, 66.405], ["M9", 126.200, 116.405], ["M9", 126.200, 166.405],
    ["M9", 115.400, 16.405], ["M9", 115.400, 66.405], ["M9", 115.400, 116.405], ["M9", 115.400, 166.405],
    ["M9", 104.600, 16.405], ["M9", 104.600, 66.405], ["M9", 104.600, 116.405], ["M9", 104.600, 166.405],
    ["M9", 93.800, 16.405], ["M9", 93.800, 66.405], ["M9", 93.800, 116.405], ["M9", 93.800, 166.405],
    ["M9", 83.000, 16.405], ["M9", 83.000, 66.405], ["M9", 83.000, 116.405], ["M9", 83.000, 166.405],
    ["M9", 72.200, 16.405], ["M9", 72.200, 66.405], ["M9", 72.200, 116.405], ["M9", 72.200, 166.405],
    ["M9", 61.400, 16.405], ["M9", 61.400, 66.405], ["M9", 61.400, 116.405], ["M9", 61.400, 166.405],
    ["M9", 50.600, 16.405], ["M9", 50.600, 66.405], ["M9", 50.600, 116.405], ["M9", 50.600, 166.405],
    ["M9", 39.800, 16.405], ["M9", 39.800, 66.405], ["M9", 39.800, 116.405], ["M9", 39.800, 166.405],
    ["M9", 29.000, 16.405], ["M9", 29.000, 66.405], ["M9", 29.000, 116.405], ["M9", 29.000, 166.405],
    ["M9", 18.200, 16.405], ["M9", 18.200, 66.405], ["M9", 18.200, 116.405], ["M9", 18.200, 166.405],
    ["M9", 7.400, 16.405], ["M9", 7.400, 66.405], ["M9", 7.400, 116.405], ["M9", 7.400, 166.405]
]

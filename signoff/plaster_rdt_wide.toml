include = "signoff/plaster_rdt_wide.limits.toml"
design = "designs/plaster_rdt_wide.json"

[files]
synth = "build/wide/out/plaster_rdt/synth/plaster_rdt.v"
def = "build/wide/out/plaster_rdt/final/plaster_rdt.def"
gds = "build/wide/out/plaster_rdt/final/plaster_rdt.gds"

# OUTLINE
# Four derivative slices of 159.246 um, the 40 um spine, channels of 6.5 um and edge strips (doc/plan.rst, Release
# 3.0): a die of 716.256 x 179.300 um.
[[goal]]
figure = "die_area_um2"
max = 128425

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "rdt_slice"
lef = "build/wide/out/rdt_slice/views/rdt_slice.lef"
gds = "build/wide/out/rdt_slice/final/rdt_slice.gds"
lib = { slow = "build/wide/out/rdt_slice/views/rdt_slice_SS.lib", typical = "build/wide/out/rdt_slice/views/rdt_slice_TT.lib", fast = "build/wide/out/rdt_slice/views/rdt_slice_FF.lib" }
report = "build/signoff/rdt_slice_wide/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wide/plaster_rdt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wide/plaster_rdt.shift.sdc"]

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
# They follow the top grid's M9 straps, so they are taken again from the derivative's own grid stage
# (build/wide/out/plaster_rdt/grid/power_sources.toml) when the slice outline moves.
[power]
sources.VDD = [
    ["M9", 2.000, 14.650], ["M9", 2.000, 64.650], ["M9", 2.000, 114.650], ["M9", 2.000, 164.650],
    ["M9", 12.800, 14.650], ["M9", 12.800, 64.650], ["M9", 12.800, 114.650], ["M9", 12.800, 164.650],
    ["M9", 23.600, 14.650], ["M9", 23.600, 64.650], ["M9", 23.600, 114.650], ["M9", 23.600, 164.650],
    ["M9", 34.400, 14.650], ["M9", 34.400, 64.650], ["M9", 34.400, 114.650], ["M9", 34.400, 164.650],
    ["M9", 45.200, 14.650], ["M9", 45.200, 64.650], ["M9", 45.200, 114.650], ["M9", 45.200, 164.650],
    ["M9", 56.000, 14.650], ["M9", 56.000, 64.650], ["M9", 56.000, 114.650], ["M9", 56.000, 164.650],
    ["M9", 66.800, 14.650], ["M9", 66.800, 64.650], ["M9", 66.800, 114.650], ["M9", 66.800, 164.650],
    ["M9", 77.600, 14.650], ["M9", 77.600, 64.650], ["M9", 77.600, 114.650], ["M9", 77.600, 164.650],
    ["M9", 88.400, 14.650], ["M9", 88.400, 64.650], ["M9", 88.400, 114.650], ["M9", 88.400, 164.650],
    ["M9", 99.200, 14.650], ["M9", 99.200, 64.650], ["M9", 99.200, 114.650], ["M9", 99.200, 164.650],
    ["M9", 110.000, 14.650], ["M9", 110.000, 64.650], ["M9", 110.000, 114.650], ["M9", 110.000, 164.650],
    ["M9", 120.800, 14.650], ["M9", 120.800, 64.650], ["M9", 120.800, 114.650], ["M9", 120.800, 164.650],
    ["M9", 131.600, 14.650], ["M9", 131.600, 64.650], ["M9", 131.600, 114.650], ["M9", 131.600, 164.650],
    ["M9", 142.400, 14.650], ["M9", 142.400, 64.650], ["M9", 142.400, 114.650], ["M9", 142.400, 164.650],
    ["M9", 153.200, 14.650], ["M9", 153.200, 64.650], ["M9", 153.200, 114.650], ["M9", 153.200, 164.650],
    ["M9", 164.000, 14.650], ["M9", 164.000, 64.650], ["M9", 164.000, 114.650], ["M9", 164.000, 164.650],
    ["M9", 174.800, 14.650], ["M9", 174.800, 64.650], ["M9", 174.800, 114.650], ["M9", 174.800, 164.650],
    ["M9", 185.600, 14.650], ["M9", 185.600, 64.650], ["M9", 185.600, 114.650], ["M9", 185.600, 164.650],
    ["M9", 196.400, 14.650], ["M9", 196.400, 64.650], ["M9", 196.400, 114.650], ["M9", 196.400, 164.650],
    ["M9", 207.200, 14.650], ["M9", 207.200, 64.650], ["M9", 207.200, 114.650], ["M9", 207.200, 164.650],
    ["M9", 218.000, 14.650], ["M9", 218.000, 64.650], ["M9", 218.000, 114.650], ["M9", 218.000, 164.650],
    ["M9", 228.800, 14.650], ["M9", 228.800, 64.650], ["M9", 228.800, 114.650], ["M9", 228.800, 164.650],
    ["M9", 239.600, 14.650], ["M9", 239.600, 64.650], ["M9", 239.600, 114.650], ["M9", 239.600, 164.650],
    ["M9", 250.400, 14.650], ["M9", 250.400, 64.650], ["M9", 250.400, 114.650], ["M9", 250.400, 164.650],
    ["M9", 261.200, 14.650], ["M9", 261.200, 64.650], ["M9", 261.200, 114.650], ["M9", 261.200, 164.650],
    ["M9", 272.000, 14.650], ["M9", 272.000, 64.650], ["M9", 272.000, 114.650], ["M9", 272.000, 164.650],
    ["M9", 282.800, 14.650], ["M9", 282.800, 64.650], ["M9", 282.800, 114.650], ["M9", 282.800, 164.650],
    ["M9", 293.600, 14.650], ["M9", 293.600, 64.650], ["M9", 293.600, 114.650], ["M9", 293.600, 164.650],
    ["M9", 304.400, 14.650], ["M9", 304.400, 64.650], ["M9", 304.400, 114.650], ["M9", 304.400, 164.650],
    ["M9", 315.200, 14.650], ["M9", 315.200, 64.650], ["M9", 315.200, 114.650], ["M9", 315.200, 164.650],
    ["M9", 326.000, 14.650], ["M9", 326.000, 64.650], ["M9", 326.000, 114.650], ["M9", 326.000, 164.650],
    ["M9", 336.800, 14.650], ["M9", 336.800, 64.650], ["M9", 336.800, 114.650], ["M9", 336.800, 164.650],
    ["M9", 347.600, 14.650], ["M9", 347.600, 64.650], ["M9", 347.600, 114.650], ["M9", 347.600, 164.650],
    ["M9", 358.400, 14.650], ["M9", 358.400, 64.650], ["M9", 358.400, 114.650], ["M9", 358.400, 164.650],
    ["M9", 369.200, 14.650], ["M9", 369.200, 64.650], ["M9", 369.200, 114.650], ["M9", 369.200, 164.650],
    ["M9", 380.000, 14.650], ["M9", 380.000, 64.650], ["M9", 380.000, 114.650], ["M9", 380.000, 164.650],
    ["M9", 390.800, 14.650], ["M9", 390.800, 64.650], ["M9", 390.800, 114.650], ["M9", 390.800, 164.650],
    ["M9", 401.600, 14.650], ["M9", 401.600, 64.650], ["M9", 401.600, 114.650], ["M9", 401.600, 164.650],
    ["M9", 412.400, 14.650], ["M9", 412.400, 64.650], ["M9", 412.400, 114.650], ["M9", 412.400, 164.650],
    ["M9", 423.200, 14.650], ["M9", 423.200, 64.650], ["M9", 423.200, 114.650], ["M9", 423.200, 164.650],
    ["M9", 434.000, 14.650], ["M9", 434.000, 64.650], ["M9", 434.000, 114.650], ["M9", 434.000, 164.650],
    ["M9", 444.800, 14.650], ["M9", 444.800, 64.650], ["M9", 444.800, 114.650], ["M9", 444.800, 164.650],
    ["M9", 455.600, 14.650], ["M9", 455.600, 64.650], ["M9", 455.600, 114.650], ["M9", 455.600, 164.650],
    ["M9", 466.400, 14.650], ["M9", 466.400, 64.650], ["M9", 466.400, 114.650], ["M9", 466.400, 164.650],
    ["M9", 477.200, 14.650], ["M9", 477.200, 64.650], ["M9", 477.200, 114.650], ["M9", 477.200, 164.650],
    ["M9", 488.000, 14.650], ["M9", 488.000, 64.650], ["M9", 488.000, 114.650], ["M9", 488.000, 164.650],
    ["M9", 498.800, 14.650], ["M9", 498.800, 64.650], ["M9", 498.800, 114.650], ["M9", 498.800, 164.650],
    ["M9", 509.600, 14.650], ["M9", 509.600, 64.650], ["M9", 509.600, 114.650], ["M9", 509.600, 164.650],
    ["M9", 520.400, 14.650], ["M9", 520.400, 64.650], ["M9", 520.400, 114.650], ["M9", 520.400, 164.650],
    ["M9", 531.200, 14.650], ["M9", 531.200, 64.650], ["M9", 531.200, 114.650], ["M9", 531.200, 164.650],
    ["M9", 542.000, 14.650], ["M9", 542.000, 64.650], ["M9", 542.000, 114.650], ["M9", 542.000, 164.650],
    ["M9", 552.800, 14.650], ["M9", 552.800, 64.650], ["M9", 552.800, 114.650], ["M9", 552.800, 164.650],
    ["M9", 563.600, 14.650], ["M9", 563.600, 64.650], ["M9", 563.600, 114.650], ["M9", 563.600, 164.650],
    ["M9", 574.400, 14.650], ["M9", 574.400, 64.650], ["M9", 574.400, 114.650], ["M9", 574.400, 164.650],
    ["M9", 585.200, 14.650], ["M9", 585.200, 64.650], ["M9", 585.200, 114.650], ["M9", 585.200, 164.650],
    ["M9", 596.000, 14.650], ["M9", 596.000, 64.650], ["M9", 596.000, 114.650], ["M9", 596.000, 164.650],
    ["M9", 606.800, 14.650], ["M9", 606.800, 64.650], ["M9", 606.800, 114.650], ["M9", 606.800, 164.650],
    ["M9", 617.600, 14.650], ["M9", 617.600, 64.650], ["M9", 617.600, 114.650], ["M9", 617.600, 164.650],
    ["M9", 628.400, 14.650], ["M9", 628.400, 64.650], ["M9", 628.400, 114.650], ["M9", 628.400, 164.650],
    ["M9", 639.200, 14.650], ["M9", 639.200, 64.650], ["M9", 639.200, 114.650], ["M9", 639.200, 164.650],
    ["M9", 650.000, 14.650], ["M9", 650.000, 64.650], ["M9", 650.000, 114.650], ["M9", 650.000, 164.650],
    ["M9", 660.800, 14.650], ["M9", 660.800, 64.650], ["M9", 660.800, 114.650], ["M9", 660.800, 164.650],
    ["M9", 671.600, 14.650], ["M9", 671.600, 64.650], ["M9", 671.600, 114.650], ["M9", 671.600, 164.650],
    ["M9", 682.400, 14.650], ["M9", 682.400, 64.650], ["M9", 682.400, 114.650], ["M9", 682.400, 164.650],
    ["M9", 693.200, 14.650], ["M9", 693.200, 64.650], ["M9", 693.200, 114.650], ["M9", 693.200, 164.650],
    ["M9", 704.000, 14.650], ["M9", 704.000, 64.650], ["M9", 704.000, 114.650], ["M9", 704.000, 164.650],
    ["M9", 714.800, 14.650], ["M9", 714.800, 64.650], ["M9", 714.800, 114.650], ["M9", 714.800, 164.650],
]
sources.VSS = [
    ["M9", 7.400, 14.650], ["M9", 7.400, 64.650], ["M9", 7.400, 114.650], ["M9", 7.400, 164.650],
    ["M9", 18.200, 14.650], ["M9", 18.200, 64.650], ["M9", 18.200, 114.650], ["M9", 18.200, 164.650],
    ["M9", 29.000, 14.650], ["M9", 29.000, 64.650], ["M9", 29.000, 114.650], ["M9", 29.000, 164.650],
    ["M9", 39.800, 14.650], ["M9", 39.800, 64.650], ["M9", 39.800, 114.650], ["M9", 39.800, 164.650],
    ["M9", 50.600, 14.650], ["M9", 50.600, 64.650], ["M9", 50.600, 114.650], ["M9", 50.600, 164.650],
    ["M9", 61.400, 14.650], ["M9", 61.400, 64.650], ["M9", 61.400, 114.650], ["M9", 61.400, 164.650],
    ["M9", 72.200, 14.650], ["M9", 72.200, 64.650], ["M9", 72.200, 114.650], ["M9", 72.200, 164.650],
    ["M9", 83.000, 14.650], ["M9", 83.000, 64.650], ["M9", 83.000, 114.650], ["M9", 83.000, 164.650],
    ["M9", 93.800, 14.650], ["M9", 93.800, 64.650], ["M9", 93.800, 114.650], ["M9", 93.800, 164.650],
    ["M9", 104.600, 14.650], ["M9", 104.600, 64.650], ["M9", 104.600, 114.650], ["M9", 104.600, 164.650],
    ["M9", 115.400, 14.650], ["M9", 115.400, 64.650], ["M9", 115.400, 114.650], ["M9", 115.400, 164.650],
    ["M9", 126.200, 14.650], ["M9", 126.200, 64.650], ["M9", 126.200, 114.650], ["M9", 126.200, 164.650],
    ["M9", 137.000, 14.650], ["M9", 137.000, 64.650], ["M9", 137.000, 114.650], ["M9", 137.000, 164.650],
    ["M9", 147.800, 14.650], ["M9", 147.800, 64.650], ["M9", 147.800, 114.650], ["M9", 147.800, 164.650],
    ["M9", 158.600, 14.650], ["M9", 158.600, 64.650], ["M9", 158.600, 114.650], ["M9", 158.600, 164.650],
    ["M9", 169.400, 14.650], ["M9", 169.400, 64.650], ["M9", 169.400, 114.650], ["M9", 169.400, 164.650],
    ["M9", 180.200, 14.650], ["M9", 180.200, 64.650], ["M9", 180.200, 114.650], ["M9", 180.200, 164.650],
    ["M9", 191.000, 14.650], ["M9", 191.000, 64.650], ["M9", 191.000, 114.650], ["M9", 191.000, 164.650],
    ["M9", 201.800, 14.650], ["M9", 201.800, 64.650], ["M9", 201.800, 114.650], ["M9", 201.800, 164.650],
    ["M9", 212.600, 14.650], ["M9", 212.600, 64.650], ["M9", 212.600, 114.650], ["M9", 212.600, 164.650],
    ["M9", 223.400, 14.650], ["M9", 223.400, 64.650], ["M9", 223.400, 114.650], ["M9", 223.400, 164.650],
    ["M9", 234.200, 14.650], ["M9", 234.200, 64.650], ["M9", 234.200, 114.650], ["M9", 234.200, 164.650],
    ["M9", 245.000, 14.650], ["M9", 245.000, 64.650], ["M9", 245.000, 114.650], ["M9", 245.000, 164.650],
    ["M9", 255.800, 14.650], ["M9", 255.800, 64.650], ["M9", 255.800, 114.650], ["M9", 255.800, 164.650],
    ["M9", 266.600, 14.650], ["M9", 266.600, 64.650], ["M9", 266.600, 114.650], ["M9", 266.600, 164.650],
    ["M9", 277.400, 14.650], ["M9", 277.400, 64.650], ["M9", 277.400, 114.650], ["M9", 277.400, 164.650],
    ["M9", 288.200, 14.650], ["M9", 288.200, 64.650], ["M9", 288.200, 114.650], ["M9", 288.200, 164.650],
    ["M9", 299.000, 14.650], ["M9", 299.000, 64.650], ["M9", 299.000, 114.650], ["M9", 299.000, 164.650],
    ["M9", 309.800, 14.650], ["M9", 309.800, 64.650], ["M9", 309.800, 114.650], ["M9", 309.800, 164.650],
    ["M9", 320.600, 14.650], ["M9", 320.600, 64.650], ["M9", 320.600, 114.650], ["M9", 320.600, 164.650],
    ["M9", 331.400, 14.650], ["M9", 331.400, 64.650], ["M9", 331.400, 114.650], ["M9", 331.400, 164.650],
    ["M9", 342.200, 14.650], ["M9", 342.200, 64.650], ["M9", 342.200, 114.650], ["M9", 342.200, 164.650],
    ["M9", 353.000, 14.650], ["M9", 353.000, 64.650], ["M9", 353.000, 114.650], ["M9", 353.000, 164.650],
    ["M9", 363.800, 14.650], ["M9", 363.800, 64.650], ["M9", 363.800, 114.650], ["M9", 363.800, 164.650],
    ["M9", 374.600, 14.650], ["M9", 374.600, 64.650], ["M9", 374.600, 114.650], ["M9", 374.600, 164.650],
    ["M9", 385.400, 14.650], ["M9", 385.400, 64.650], ["M9", 385.400, 114.650], ["M9", 385.400, 164.650],
    ["M9", 396.200, 14.650], ["M9", 396.200, 64.650], ["M9", 396.200, 114.650], ["M9", 396.200, 164.650],
    ["M9", 407.000, 14.650], ["M9", 407.000, 64.650], ["M9", 407.000, 114.650], ["M9", 407.000, 164.650],
    ["M9", 417.800, 14.650], ["M9", 417.800, 64.650], ["M9", 417.800, 114.650], ["M9", 417.800, 164.650],
    ["M9", 428.600, 14.650], ["M9", 428.600, 64.650], ["M9", 428.600, 114.650], ["M9", 428.600, 164.650],
    ["M9", 439.400, 14.650], ["M9", 439.400, 64.650], ["M9", 439.400, 114.650], ["M9", 439.400, 164.650],
    ["M9", 450.200, 14.650], ["M9", 450.200, 64.650], ["M9", 450.200, 114.650], ["M9", 450.200, 164.650],
    ["M9", 461.000, 14.650], ["M9", 461.000, 64.650], ["M9", 461.000, 114.650], ["M9", 461.000, 164.650],
    ["M9", 471.800, 14.650], ["M9", 471.800, 64.650], ["M9", 471.800, 114.650], ["M9", 471.800, 164.650],
    ["M9", 482.600, 14.650], ["M9", 482.600, 64.650], ["M9", 482.600, 114.650], ["M9", 482.600, 164.650],
    ["M9", 493.400, 14.650], ["M9", 493.400, 64.650], ["M9", 493.400, 114.650], ["M9", 493.400, 164.650],
    ["M9", 504.200, 14.650], ["M9", 504.200, 64.650], ["M9", 504.200, 114.650], ["M9", 504.200, 164.650],
    ["M9", 515.000, 14.650], ["M9", 515.000, 64.650], ["M9", 515.000, 114.650], ["M9", 515.000, 164.650],
    ["M9", 525.800, 14.650], ["M9", 525.800, 64.650], ["M9", 525.800, 114.650], ["M9", 525.800, 164.650],
    ["M9", 536.600, 14.650], ["M9", 536.600, 64.650], ["M9", 536.600, 114.650], ["M9", 536.600, 164.650],
    ["M9", 547.400, 14.650], ["M9", 547.400, 64.650], ["M9", 547.400, 114.650], ["M9", 547.400, 164.650],
    ["M9", 558.200, 14.650], ["M9", 558.200, 64.650], ["M9", 558.200, 114.650], ["M9", 558.200, 164.650],
    ["M9", 569.000, 14.650], ["M9", 569.000, 64.650], ["M9", 569.000, 114.650], ["M9", 569.000, 164.650],
    ["M9", 579.800, 14.650], ["M9", 579.800, 64.650], ["M9", 579.800, 114.650], ["M9", 579.800, 164.650],
    ["M9", 590.600, 14.650], ["M9", 590.600, 64.650], ["M9", 590.600, 114.650], ["M9", 590.600, 164.650],
    ["M9", 601.400, 14.650], ["M9", 601.400, 64.650], ["M9", 601.400, 114.650], ["M9", 601.400, 164.650],
    ["M9", 612.200, 14.650], ["M9", 612.200, 64.650], ["M9", 612.200, 114.650], ["M9", 612.200, 164.650],
    ["M9", 623.000, 14.650], ["M9", 623.000, 64.650], ["M9", 623.000, 114.650], ["M9", 623.000, 164.650],
    ["M9", 633.800, 14.650], ["M9", 633.800, 64.650], ["M9", 633.800, 114.650], ["M9", 633.800, 164.650],
    ["M9", 644.600, 14.650], ["M9", 644.600, 64.650], ["M9", 644.600, 114.650], ["M9", 644.600, 164.650],
    ["M9", 655.400, 14.650], ["M9", 655.400, 64.650], ["M9", 655.400, 114.650], ["M9", 655.400, 164.650],
    ["M9", 666.200, 14.650], ["M9", 666.200, 64.650], ["M9", 666.200, 114.650], ["M9", 666.200, 164.650],
    ["M9", 677.000, 14.650], ["M9", 677.000, 64.650], ["M9", 677.000, 114.650], ["M9", 677.000, 164.650],
    ["M9", 687.800, 14.650], ["M9", 687.800, 64.650], ["M9", 687.800, 114.650], ["M9", 687.800, 164.650],
    ["M9", 698.600, 14.650], ["M9", 698.600, 64.650], ["M9", 698.600, 114.650], ["M9", 698.600, 164.650],
    ["M9", 709.400, 14.650], ["M9", 709.400, 64.650], ["M9", 709.400, 114.650], ["M9", 709.400, 164.650],
]

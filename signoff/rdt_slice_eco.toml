include = "signoff/rdt_slice.limits.toml"
name = "rdt_slice_eco"
design = "designs/rdt_slice_eco.json"

[files]
synth = "build/rdt_slice_eco/synth/rdt_slice.v"
def = "build/rdt_slice_eco/final/rdt_slice.def"
gds = "build/rdt_slice_eco/final/rdt_slice.gds"

# RELEASE 1.1 BASE
# The ECO rewires spare cells of release 1.1 on metal and via layers only. Cells, fill, pins and outline stay, and
# so does every layer but the ones that its wires use, M1 (pin vias) to M6 and V1 to V5.
[frozen]
start = "build/rdt_slice/final/rdt_slice.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 is a metal-only change on the routed database of release 1.1"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdt_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdt_slice.shift.sdc"]

# PARTITION BUDGETS
# The partition budgets of the plan (section Partition port budgets), as the SDC gives them. The groups that some copy
# at the top needs more of come first, then 550 ps and 0 ps for every other port.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [-0.015, 0.635]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [-0.05, 0.55]
output_ns = [-0.05, 0.55]

[[timing.port]]
name = ["thru_outer_res_*", "thru_outer_ack_valid", "thru_outer_ack_data*", "thru_outer_req_credit", "thru_spine_res_*",
    "thru_spine_ack_valid", "thru_spine_ack_data*", "thru_spine_req_credit"]
modes = ["func"]
input_ns = [-0.055, 0.565]
output_ns = [-0.055, 0.565]

[[timing.port]]
name = ["thru_spine_req_valid", "thru_spine_req_data*", "thru_spine_ack_credit", "thru_outer_req_valid",
    "thru_outer_req_data*", "thru_outer_ack_credit"]
modes = ["func"]
input_ns = [-0.01, 0.55]
output_ns = [-0.01, 0.55]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.035, 0.56]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.705]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# POWER
# The specification's IR figure takes 2.0 mW for each 256x128 and 1.2 mW for each 256x64 macro. With their clocks
# gated the SRAM views give far less, so that much is added to each macro's own figure.
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops and chained after placement"

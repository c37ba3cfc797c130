include = "signoff/rdt_slice_1g2.limits.toml"
design = "designs/rdt_slice.json"

[files]
synth = "build/rdt_slice/synth/rdt_slice.v"
def = "build/rdt_slice/final/rdt_slice.def"
gds = "build/rdt_slice/final/rdt_slice.gds"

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
# As constraints/rdt_slice.func.sdc gives them: groups that leave the slice at a register beside its east pin first,
# then the ways across the slice, then 550 ps and 0 ps for every other port.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [-0.015, 0.66]

[[timing.port]]
name = ["ack_valid", "ack_data*", "thru_spine_res_*", "thru_spine_ack_valid", "thru_spine_ack_data*",
    "thru_spine_req_credit"]
modes = ["func"]
output_ns = [-0.025, 0.60]

[[timing.port]]
name = ["req_credit"]
modes = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["ack_credit"]
modes = ["func"]
input_ns = [-0.05, 0.55]

[[timing.port]]
name = ["thru_spine_req_valid", "thru_spine_req_data*", "thru_spine_ack_credit"]
modes = ["func"]
input_ns = [-0.01, 0.60]

[[timing.port]]
name = ["thru_outer_req_valid", "thru_outer_req_data*", "thru_outer_ack_credit"]
modes = ["func"]
output_ns = [-0.01, 0.40]

[[timing.port]]
name = ["thru_outer_res_*", "thru_outer_ack_valid", "thru_outer_ack_data*", "thru_outer_req_credit"]
modes = ["func"]
input_ns = [-0.055, 0.35]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.01, 0.60]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.65]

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops and chained after placement"

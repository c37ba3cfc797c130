# Release 1.2's slice, powered on the workload with DUP_RELEASE set, beside the signed-off figure of the same
# workload with DUP_RELEASE clear. Run with --only power and an --out of its own (make power-dup-release).
include = "signoff/rdt_slice_eco.toml"

[power]
workload = "+test=workload +seed=1 +dup_release=1"

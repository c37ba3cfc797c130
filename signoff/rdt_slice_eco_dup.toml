# Release 1.2's slice, powered on the workload with DUP_RELEASE set, beside the signed-off figure of the same
# workload with DUP_RELEASE clear. Run with --only power and an --out of its own (make power-dup-release).
include = "signoff/rdt_slice_eco.toml"

# With the bit set the bench first writes ACK_CONTROL and, after the workload, measures the latency of single
# headers. The window ends where the run with the bit clear ends (7,865 ns, its workload_ns in the whole run), so
# that both figures cover the same traffic, a few cycles apart.
[power]
workload = "+test=workload +seed=1 +dup_release=1"
to_ns = 7865.0

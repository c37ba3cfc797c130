test workload seed 1 period 1.000 ns
FIGURE headers_per_kcycle 990
FIGURE workload_contended_latency_max 24
FIGURE verdict_latency_max 12
FIGURE verdict_latency_slice0 12
headers 6723 verdicts 6723 acknowledgments 1666 evictions 75 cycles 11397
BENCH PASS
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: cpu 0.345 s on 1 threads; allocated 15 MB

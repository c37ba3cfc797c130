test directed seed 10 period 1.000 ns
%Error: build/eco/src/rtl/rdt_slice_pipeline.sv:310: Assertion failed in plaster_rdt_tb.dut.u_slice1.u_pipeline
headers 7277 verdicts 7277 acknowledgments 1583 evictions 414 cycles 11145
BENCH PASS

test directed seed 10 period 1.000 ns
interlock pattern 0 on slice 0: 1000 headers per 1000 cycles

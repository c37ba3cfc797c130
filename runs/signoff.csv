name,figure,value
plaster_rdt,bench_headers_per_kcycle,998
plaster_rdt,bench_hot_source_count1_headers_per_kcycle,1000
plaster_rdt,bench_single_packet_headers_per_kcycle,1000
plaster_rdt,bench_verdict_latency_max,12
plaster_rdt,bench_verdict_latency_slice0,12
plaster_rdt,bench_verdict_latency_slice1,10
plaster_rdt,bench_verdict_latency_slice2,10
plaster_rdt,bench_verdict_latency_slice3,12
plaster_rdt,cell_area_um2,3275.92
plaster_rdt,core_area_um2,128290
plaster_rdt,die_area_um2,128689
plaster_rdt,excepted_endpoints,0
plaster_rdt,exceptions,2
plaster_rdt,hold_slack_ns,0.008769
plaster_rdt,period_ns,1
plaster_rdt,power_mw,88.2087
plaster_rdt,setup_slack_ns,0.126969
plaster_rdt,synth_cells,10942
plaster_rdt,timed_endpoints,27918
plaster_rdt,wire_length_um,173808
plaster_rdt_1g2,bench_headers_per_kcycle,999
plaster_rdt_1g2,bench_hot_source_count1_headers_per_kcycle,1000
plaster_rdt_1g2,bench_single_packet_headers_per_kcycle,1000
plaster_rdt_1g2,bench_verdict_latency_max,12
plaster_rdt_1g2,bench_verdict_latency_slice0,12
plaster_rdt_1g2,bench_verdict_latency_slice1,10
plaster_rdt_1g2,bench_verdict_latency_slice2,10
plaster_rdt_1g2,bench_verdict_latency_slice3,12
plaster_rdt_1g2,cell_area_um2,3219.89
plaster_rdt_1g2,core_area_um2,132348
plaster_rdt_1g2,die_area_um2,132755
plaster_rdt_1g2,excepted_endpoints,0
plaster_rdt_1g2,exceptions,2
plaster_rdt_1g2,hold_slack_ns,0.006888
plaster_rdt_1g2,period_ns,0.832
plaster_rdt_1g2,power_mw,108.504
plaster_rdt_1g2,setup_slack_ns,0.006077
plaster_rdt_1g2,synth_cells,10946
plaster_rdt_1g2,timed_endpoints,27918
plaster_rdt_1g2,wire_length_um,163659
plaster_rdt_eco,bench_headers_per_kcycle,998
plaster_rdt_eco,bench_hot_source_count1_headers_per_kcycle,1000
plaster_rdt_eco,bench_single_packet_headers_per_kcycle,1000
plaster_rdt_eco,bench_verdict_latency_max,12
plaster_rdt_eco,bench_verdict_latency_slice0,12
plaster_rdt_eco,bench_verdict_latency_slice1,10
plaster_rdt_eco,bench_verdict_latency_slice2,10
plaster_rdt_eco,bench_verdict_latency_slice3,12
plaster_rdt_eco,cell_area_um2,3275.92
plaster_rdt_eco,core_area_um2,128290
plaster_rdt_eco,die_area_um2,128689
plaster_rdt_eco,excepted_endpoints,0
plaster_rdt_eco,exceptions,2
plaster_rdt_eco,hold_slack_ns,0.008769
plaster_rdt_eco,period_ns,1
plaster_rdt_eco,power_mw,88.2279
plaster_rdt_eco,setup_slack_ns,0.127038
plaster_rdt_eco,synth_cells,10942
plaster_rdt_eco,timed_endpoints,27918
plaster_rdt_eco,wire_length_um,173808
plaster_rdt_wide,bench_headers_per_kcycle,999
plaster_rdt_wide,bench_hot_source_count1_headers_per_kcycle,1000
plaster_rdt_wide,bench_single_packet_headers_per_kcycle,1000
plaster_rdt_wide,bench_verdict_latency_max,12
plaster_rdt_wide,bench_verdict_latency_slice0,12
plaster_rdt_wide,bench_verdict_latency_slice1,10
plaster_rdt_wide,bench_verdict_latency_slice2,10
plaster_rdt_wide,bench_verdict_latency_slice3,12
plaster_rdt_wide,cell_area_um2,3202.95
plaster_rdt_wide,core_area_um2,131368
plaster_rdt_wide,die_area_um2,131775
plaster_rdt_wide,excepted_endpoints,0
plaster_rdt_wide,exceptions,2
plaster_rdt_wide,hold_slack_ns,0.005729
plaster_rdt_wide,period_ns,0.832
plaster_rdt_wide,power_mw,98.9085
plaster_rdt_wide,setup_slack_ns,0.03906
plaster_rdt_wide,synth_cells,10930
plaster_rdt_wide,timed_endpoints,27918
plaster_rdt_wide,wire_length_um,156360
rdt_slice,bench_headers_per_kcycle,998
rdt_slice,bench_hot_source_count1_headers_per_kcycle,1000
rdt_slice,bench_single_packet_headers_per_kcycle,1000
rdt_slice,bench_verdict_latency_max,12
rdt_slice,bench_verdict_latency_slice0,12
rdt_slice,bench_verdict_latency_slice1,10
rdt_slice,bench_verdict_latency_slice2,10
rdt_slice,bench_verdict_latency_slice3,12
rdt_slice,cell_area_um2,4350.61
rdt_slice,core_area_um2,24067.6
rdt_slice,die_area_um2,25426.7
rdt_slice,excepted_endpoints,0
rdt_slice,exceptions,2
rdt_slice,hold_slack_ns,0.012222
rdt_slice,period_ns,1
rdt_slice,power_mw,21.4073
rdt_slice,setup_slack_ns,0.056613
rdt_slice,synth_cells,20240
rdt_slice,timed_endpoints,29120
rdt_slice,wire_length_um,321978
rdt_slice_1g2,bench_headers_per_kcycle,999
rdt_slice_1g2,bench_hot_source_count1_headers_per_kcycle,1000
rdt_slice_1g2,bench_single_packet_headers_per_kcycle,1000
rdt_slice_1g2,bench_verdict_latency_max,12
rdt_slice_1g2,bench_verdict_latency_slice0,12
rdt_slice_1g2,bench_verdict_latency_slice1,10
rdt_slice_1g2,bench_verdict_latency_slice2,10
rdt_slice_1g2,bench_verdict_latency_slice3,12
rdt_slice_1g2,cell_area_um2,4807.38
rdt_slice_1g2,core_area_um2,24956.5
rdt_slice_1g2,die_area_um2,26340.1
rdt_slice_1g2,excepted_endpoints,0
rdt_slice_1g2,exceptions,2
rdt_slice_1g2,hold_slack_ns,0.005583
rdt_slice_1g2,period_ns,0.832
rdt_slice_1g2,power_mw,26.334
rdt_slice_1g2,setup_slack_ns,0.020974
rdt_slice_1g2,synth_cells,23306
rdt_slice_1g2,timed_endpoints,29592
rdt_slice_1g2,wire_length_um,403817
rdt_slice_eco,bench_headers_per_kcycle,998
rdt_slice_eco,bench_hot_source_count1_headers_per_kcycle,1000
rdt_slice_eco,bench_single_packet_headers_per_kcycle,1000
rdt_slice_eco,bench_verdict_latency_max,12
rdt_slice_eco,bench_verdict_latency_slice0,12
rdt_slice_eco,bench_verdict_latency_slice1,10
rdt_slice_eco,bench_verdict_latency_slice2,10
rdt_slice_eco,bench_verdict_latency_slice3,12
rdt_slice_eco,cell_area_um2,4350.61
rdt_slice_eco,core_area_um2,24067.6
rdt_slice_eco,die_area_um2,25426.7
rdt_slice_eco,excepted_endpoints,0
rdt_slice_eco,exceptions,2
rdt_slice_eco,hold_slack_ns,0.012222
rdt_slice_eco,period_ns,1
rdt_slice_eco,power_mw,21.4121
rdt_slice_eco,setup_slack_ns,0.056109
rdt_slice_eco,synth_cells,20643
rdt_slice_eco,timed_endpoints,29124
rdt_slice_eco,wire_length_um,324654
rdt_slice_wide,bench_headers_per_kcycle,999
rdt_slice_wide,bench_hot_source_count1_headers_per_kcycle,1000
rdt_slice_wide,bench_single_packet_headers_per_kcycle,1000
rdt_slice_wide,bench_verdict_latency_max,12
rdt_slice_wide,bench_verdict_latency_slice0,12
rdt_slice_wide,bench_verdict_latency_slice1,10
rdt_slice_wide,bench_verdict_latency_slice2,10
rdt_slice_wide,bench_verdict_latency_slice3,12
rdt_slice_wide,cell_area_um2,4758.56
rdt_slice_wide,core_area_um2,24743.9
rdt_slice_wide,die_area_um2,26121.6
rdt_slice_wide,excepted_endpoints,0
rdt_slice_wide,exceptions,2
rdt_slice_wide,hold_slack_ns,0.005661
rdt_slice_wide,period_ns,0.832
rdt_slice_wide,power_mw,23.9901
rdt_slice_wide,setup_slack_ns,0.016275
rdt_slice_wide,synth_cells,23295
rdt_slice_wide,timed_endpoints,29526
rdt_slice_wide,wire_length_um,313268

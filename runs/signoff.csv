name,figure,value
plaster_rdt,bench_headers_per_kcycle,998
plaster_rdt,bench_hot_source_count1_headers_per_kcycle,1000
plaster_rdt,bench_single_packet_headers_per_kcycle,1000
plaster_rdt,bench_verdict_latency_max,12
plaster_rdt,bench_verdict_latency_slice0,12
plaster_rdt,bench_verdict_latency_slice1,10
plaster_rdt,bench_verdict_latency_slice2,10
plaster_rdt,bench_verdict_latency_slice3,12
plaster_rdt,cell_area_um2,3260.38
plaster_rdt,core_area_um2,128290
plaster_rdt,die_area_um2,128689
plaster_rdt,excepted_endpoints,0
plaster_rdt,exceptions,2
plaster_rdt,hold_slack_ns,0.01088
plaster_rdt,period_ns,1
plaster_rdt,power_mw,118.75
plaster_rdt,setup_slack_ns,0.168332
plaster_rdt,synth_cells,10910
plaster_rdt,timed_endpoints,27918
plaster_rdt,wire_length_um,167253
rdt_slice,bench_headers_per_kcycle,998
rdt_slice,bench_hot_source_count1_headers_per_kcycle,1000
rdt_slice,bench_single_packet_headers_per_kcycle,1000
rdt_slice,bench_verdict_latency_max,12
rdt_slice,bench_verdict_latency_slice0,12
rdt_slice,bench_verdict_latency_slice1,10
rdt_slice,bench_verdict_latency_slice2,10
rdt_slice,bench_verdict_latency_slice3,12
rdt_slice,cell_area_um2,4294.85
rdt_slice,core_area_um2,24067.6
rdt_slice,die_area_um2,25426.7
rdt_slice,excepted_endpoints,0
rdt_slice,exceptions,2
rdt_slice,hold_slack_ns,0.010018
rdt_slice,period_ns,1
rdt_slice,power_mw,29.0735
rdt_slice,setup_slack_ns,0.127571
rdt_slice,synth_cells,20572
rdt_slice,timed_endpoints,29096
rdt_slice,wire_length_um,312177

held test=directed,seed=10 release_cut release_1.1
none test=directed,seed=10 release_cut release_update_only release_1.1
clear test=directed,seed=10 release_always
write test=directed,seed=10 release_cut release_always control_late release_1.1
hot test=directed,seed=10 release_cut release_update_only release_1.1
backpressure test=backpressure,seed=3 release_cut release_1.1
reset_idle test=resets,seed=2 release_always control_no_reset
reset_idle_control test=resets,seed=2 release_cut release_1.1
reset_traffic test=resets,seed=2 release_always control_no_reset
reset_traffic_control test=resets,seed=2 release_cut release_1.1
- test=backpressure,seed=3 count_bit6

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl

# DESIGN
read_db $::env(INPUT_DB)
source $flow_dir/top/corners.tcl
source $flow_dir/common/timing.tcl

set results $::env(RESULTS_DIR)
read_constraints_on_tree $::env(SDC_FILE) [list extract_for_timing $results/plaster_rdt.spef]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# OUTPUT HOLD AS FLAT TIMING READS IT
# Every output of the top has a minimum delay of 0 ps, so one command lowers them all.
source /opt/signoff/sdc.tcl
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$OUTPUT_HOLD_SHIFT}] [all_outputs]

# EXTRACTED TIMING
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# REPAIR
# The route stage repairs hold on global-route estimates. Detailed wires moved the top's scan inputs into the
# spine by up to 6 ps, so hold is repaired again on the extracted wires, and only the touched nets are routed.
if {$setup_slack < 0 || $hold_slack < $ECO_HOLD_MARGIN} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  file delete -force $results/route_drc.rpt
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $results/route_drc.rpt -verbose 1
  check_route_report $results/route_drc.rpt
  global_connect
} else {
  puts "routed database meets setup and the hold margin, nothing to repair"
}

# SAVE
write_db $results/plaster_rdt.odb
write_def $results/plaster_rdt.def

# REPORTS
extract_for_timing $results/plaster_rdt.spef
report_stage_timing $results

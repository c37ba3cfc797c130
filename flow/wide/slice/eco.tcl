set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
set kit_corners $REPAIR_CORNERS
source $flow_dir/common/kit.tcl

# Hold is padded with the kit's delay cells, which need less area than buffers for the same delay. The
# flow-wide list bars them with the other weak cells.
unset_dont_use $HOLD_DELAY_CELLS
source $flow_dir/common/timing.tcl
read_db $::env(INPUT_DB)
set results $::env(RESULTS_DIR)
read_constraints_on_tree $::env(SDC_FILE) [list extract_for_timing $results/rdt_slice.spef]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# EXTRACTED TIMING
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew violations" $setup_slack $hold_slack $slew_violations]

# REPAIR
# Cells are sized and buffered on the extracted wires, and only the nets that this touched are routed again. A slew
# miss starts it too, since sign-off fails on one. The derivative keeps ECO_SLEW_MARGIN percent of each slew limit
# in hand and always repairs: a hold cell on a long wire to an SRAM pin in the band read 327 ps in sign-off's
# extraction against a limit of 320, under the limit in the flow's.
global_route -start_incremental
repair_design -slew_margin $ECO_SLEW_MARGIN
repair_timing -setup
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only

# The hold cells come in after the slew repair, and a weak one on a long net can miss the slew limit. Slew is
# repaired once more, and hold after it for the driver that this sized up.
repair_design -slew_margin $ECO_SLEW_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental
file delete -force $results/route_drc.rpt
detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_route_report $results/route_drc.rpt

# SAVE
write_db $results/rdt_slice.odb
write_def $results/rdt_slice.def

# REPORTS
extract_for_timing $results/rdt_slice.spef
report_stage_timing $results
puts "slew violations [sta::max_slew_violation_count]"

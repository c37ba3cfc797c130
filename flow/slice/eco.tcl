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
# miss starts it too, since sign-off fails on one.
if {$setup_slack < $ECO_SETUP_MARGIN || $hold_slack < $ECO_HOLD_MARGIN || $slew_violations > 0} {
  global_route -start_incremental

  # Sign-off's extraction read a BUFx2 that drives 18 scan enables over 122 um at 361 ps of slew, 196 ps in the
  # flow's, against a limit of 320. Every buffer that drives scan enables is made at least SCAN_ENABLE_DRIVER.
  set enable_drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$enable getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$driver isDoNotTouch] && [regexp {^BUFx[234]_} [[$driver getMaster] getName]]} {
        dict set enable_drivers [$driver getName] 1
      }
    }
  }
  foreach name [dict keys $enable_drivers] {
    replace_cell [get_cells $name] $SCAN_ENABLE_DRIVER
  }
  puts "scan enable drivers sized up: [dict size $enable_drivers]"

  repair_design -slew_margin $ECO_SLEW_MARGIN -case_ports
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only

  # The hold cells come in after the slew repair, and a weak one on a long net can miss the slew limit. Slew is
  # repaired once more, and hold after it for the driver that this sized up.
  repair_design -slew_margin $ECO_SLEW_MARGIN -case_ports
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  file delete -force $results/route_drc.rpt
  detailed_route -output_drc $results/route_drc.rpt -verbose 1
  check_route_report $results/route_drc.rpt
} else {
  puts "routed database meets setup and the hold margin, nothing to repair"
}

# SAVE
write_db $results/rdt_slice.odb
write_def $results/rdt_slice.def

# REPORTS
extract_for_timing $results/rdt_slice.spef
report_stage_timing $results
puts "slew violations [sta::max_slew_violation_count]"

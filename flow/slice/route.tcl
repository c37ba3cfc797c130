set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
set kit_corners $REPAIR_CORNERS
source $flow_dir/common/kit.tcl

# Hold is padded with the kit's delay cells, which need less area than buffers for the same delay. The
# flow-wide list bars them with the other weak cells.
unset_dont_use $HOLD_DELAY_CELLS
source $flow_dir/common/timing.tcl
read_db $::env(INPUT_DB)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
read_constraints_on_tree $::env(SDC_FILE) {estimate_parasitics -placement}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set results $::env(RESULTS_DIR)

# BAND EDGE
# The M6 tracks between the highest M6 strap and the band are closed to signals. A net that came down out of
# the band onto them left a V5 cut spacing violation that the router could not clear. The closed strip keeps
# two tracks from the strap, whose width asks for 72 nm of spacing.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    set band [$obstruction getBBox]
  }
}
set strap_top 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M6" && [$wire yMax] < [$band yMin]} {
        set strap_top [expr {max($strap_top, [$wire yMax])}]
      }
    }
  }
}
odb::dbObstruction_create $block $m6 [$band xMin] [expr {$strap_top + 2 * [$m6 getPitch]}] \
  [$band xMax] [$band yMin]

# GLOBAL ROUTE
global_route -congestion_report_file $results/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_timing $results
file rename -force $results/setup_paths.rpt $results/global_setup_paths.rpt
file rename -force $results/hold_paths.rpt $results/global_hold_paths.rpt
global_route -start_incremental
repair_design
repair_timing -setup
# Only ends that miss the margin get padding. Kept in hand on the ends that met it, hold took 2,250 buffers and
# the routed core 54.1%, over the 52% band.
repair_timing -hold -hold_margin $HOLD_MARGIN -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
check_placement -verbose

# DETAILED ROUTE
file delete -force $results/route_drc.rpt
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can only report that.
check_antennas -report_file $results/antenna.rpt

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $results/rdt_slice.odb
write_def $results/rdt_slice.def

# ROUTING CHECK
# A violation that the router leaves stops the flow here. The DEF stays for a look.
check_route_report $results/route_drc.rpt

# EXTRACTED TIMING
extract_for_timing $results/rdt_slice.spef
report_clock_skew
report_stage_timing $results

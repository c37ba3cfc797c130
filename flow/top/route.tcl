set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl

# DESIGN
read_db $::env(INPUT_DB)
source $flow_dir/top/corners.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/top/balance.tcl
read_constraints_on_tree $::env(SDC_FILE) {estimate_parasitics -placement}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# GLOBAL ROUTE
# The reserved band is an M6 obstruction from the floorplan, so the router
# keeps every top wire off M6 there.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree was balanced on placement estimates, and the routed branches left the outer slices up to 29 ps early
# at SS. A slice early by more than half a pad gets as many pads in front of its clock pin as the gap holds. A
# pad's delay is read on one that the tree stage put in.
set block [ord::get_db_block]
set slices {}
set pad ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdt_slice"} {
    lappend slices $inst
  } elseif {[string match clkpad_* [$inst getName]] && $pad eq ""} {
    set pad $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set insertion [slice_insertion [file join $::env(SLICE_VIEWS) rdt_slice_SS.insertion]]
lassign [balance_report $slices $insertion {estimate_parasitics -global_routing}] spine arrivals
if {$pad eq ""} {
  error "no pad buffer of the tree stage to measure"
}
set step [expr {[pin_arrival [$pad getName]/Y] - [pin_arrival [$pad getName]/A]}]
puts [format "pad step at SS: %.1f ps" $step]

global_route -start_incremental
set pads 0
foreach slice $slices arrival $arrivals {
  set count [expr {int(round(($spine - $arrival) / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_clock_buffer [list [$slice findITerm clk]] $CTS_PAD_BUFFER clkpad_route_[$slice getName]_$index
    incr pads
  }
}
puts "pads added in front of the slices: $pads"
detailed_placement

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing

# scan_en is held by case analysis in both modes, which leaves its tree without
# slews in the timer, and sign-off found 44 scan enables at 0.323 ns against the
# limit of 0.320. The case is lifted while slews and loads are repaired. The
# margin covers extraction, which read slews up to 2% over this estimate.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $SLEW_MARGIN
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $SETUP_MARGIN
# Only ends that miss hold get padding. Kept in hand on ends that met it, 590 hold buffers for one miss put up to
# 94 ps of delay on the scan outputs, whose setup at SS has little to spare.
repair_timing -hold -hold_margin $HOLD_MARGIN -hold_missed_only
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

set report $::env(RESULTS_DIR)/route.rpt
estimate_parasitics -global_routing
tee -file $report {puts "GLOBAL ROUTE"}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -min}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# SAVE
# Extraction drops the router's patches, so the database is written first.
write_db $::env(RESULTS_DIR)/plaster_rdt.odb
write_def $::env(RESULTS_DIR)/plaster_rdt.def

# REPORTS
# Wires are extracted with the platform's rules, so these figures stand in for sign-off's.
extract_for_timing $::env(RESULTS_DIR)/plaster_rdt.spef
tee -file $report -append {puts "DETAILED ROUTE"}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -min}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5}
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_design_area}

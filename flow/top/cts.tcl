set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl

# DESIGN
read_db $::env(INPUT_DB)
source $flow_dir/top/corners.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/pin_cells.tcl
source $flow_dir/top/balance.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# SLICE CLOCK PINS
# The slices' clock pins are taken off the net while the tree is built for the
# spine's registers. The tree builder balances a block against its latest
# register (the view's max_clock_tree_path), which clocks the spine after most
# slice registers. Each slice gets its own branch from the clock port instead,
# and the branches and the spine are padded until they agree.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdt_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
foreach slice $slices {
  [$slice findITerm clk] disconnect
}

# CLOCK TREE
# The tree is estimated on M5, where it is routed, instead of the platform's clock wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# SLICE BRANCHES
# Each branch is a chain of buffers along the south margin, one every
# CTS_BRANCH_SPACING from the clock port to the slice's clock pin.
set clock_port [$block findBTerm clk]
set clock_root [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set branch_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0]}]
set spacing [ord::microns_to_dbu $CTS_BRANCH_SPACING]
set branch_master [[ord::get_db] findMaster $CTS_BRANCH_BUFFER]
foreach slice $slices {
  set pin [$slice findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set stages [expr {max(1, int(ceil(abs($pin_x - $port_x) / double($spacing))))}]
  set source $clock_root
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [$slice getName]_$stage
    set buffer [odb::dbInst_create $block $branch_master clkbuf_$name]
    set net [odb::dbNet_create $block clk_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$port_x + ($pin_x - $port_x) * $stage / $stages}] $branch_y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $pin connect $source
}
detailed_placement

# BALANCE
# Branches and the spine are balanced at SS by buffers in front of the later side.
set insertion [slice_insertion [file join $::env(SLICE_VIEWS) rdt_slice_SS.insertion]]
set pad_count 0
# The step of one pad is measured on the first one, so a small gap gets no pad.
lassign [balance_report $slices $insertion {estimate_parasitics -placement}] spine arrivals
set step 0
while {[tcl::mathfunc::max {*}$arrivals] - $spine > $step / 2} {
  foreach iterm [$clock_root getITerms] {
    if {![string match clkbuf_u_slice* [[$iterm getInst] getName]]} {
      set spine_root $iterm
    }
  }
  insert_clock_buffer [list $spine_root] $CTS_PAD_BUFFER clkpad_spine_[incr pad_count]
  set before $spine
  lassign [balance_report $slices $insertion {estimate_parasitics -placement}] spine arrivals
  set step [expr {$spine - $before}]
  if {$step <= 0} {
    error "a pad buffer in front of the spine's tree did not delay it"
  }
}
foreach slice $slices index {0 1 2 3} {
  while {$spine - [lindex $arrivals $index] > $step / 2} {
    insert_clock_buffer [list [$slice findITerm clk]] $CTS_PAD_BUFFER clkpad_[$slice getName]_[incr pad_count]
    set before [lindex $arrivals $index]
    lassign [balance_report $slices $insertion {estimate_parasitics -placement}] spine arrivals
    set step [expr {[lindex $arrivals $index] - $before}]
    if {$step <= 0} {
      error "a pad buffer in front of [$slice getName] did not delay it"
    }
  }
}

# ACK_READY CLOCK GATE
# The output clock gate is a sink high in the spine's tree, well before the registers whose mean arrival ack_ready's
# budget counts from, so its enable from ack_ready misses setup. Pads in front of its clock pin alone move it later.
# The registers behind the gate are port registers, and sign-off holds their clock within 5% of the period of the
# others', so the pads add up to no more than about 35 ps.
set gate [$block findInst u_spine.u_ack.u_out_gate.u_icg]
set pad 0
foreach master $ACK_GATE_PADS {
  insert_clock_buffer [list [$gate findITerm CLK]] $master clkpad_ack_gate_[incr pad]
}

# The root beside the clock pin delays every branch alike, so the balance holds.
insert_root_buffer clk $CTS_ROOT_BUFFER clkbuf_pin
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The spine chains are walked again one clock leaf after the other, because a hop
# between two leaves carries the derate of both branches and needs hold delay.
set scan_inputs {}
set scan_outputs {}
foreach bit {16 17 18 19} {
  lappend scan_inputs "scan_in\[$bit\]"
  lappend scan_outputs "scan_out\[$bit\]"
}
lassign [order_scan_chains_by_clock $scan_inputs $scan_outputs $SCAN_STRIP_WIDTH] hops shared
puts "scan hops: $hops, $shared of them between flops of one clock leaf"

# REPAIR AFTER THE TREE
read_constraints_on_tree $::env(SDC_FILE) {estimate_parasitics -placement}
detailed_placement
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
global_connect

# REPORTS
set report $::env(RESULTS_DIR)/cts.rpt
estimate_parasitics -placement
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -min}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5}
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_design_area}

# SAVE
write_db $::env(RESULTS_DIR)/plaster_rdt.odb
write_def $::env(RESULTS_DIR)/plaster_rdt.def
write_sdc $::env(RESULTS_DIR)/plaster_rdt.sdc

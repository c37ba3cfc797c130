set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
set kit_corners $REPAIR_CORNERS
source $flow_dir/common/kit.tcl

# Hold is padded with the kit's delay cells, which need less area than buffers for the same delay. The
# flow-wide list bars them with the other weak cells.
unset_dont_use $HOLD_DELAY_CELLS
source $flow_dir/common/timing.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pin_cells.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# SRAM CLOCK GATES
# The tree builder would give each SRAM's clock gate a tree of its own, with an insertion delay unlike the
# registers'. The gates' clock pins are taken off before the tree and hung on its register branches after it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_pin [$inst findITerm clk]
    set gate [[[$macro_pin getNet] getFirstOutput] getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      error "[$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend sram_gates [list $macro_pin $gate]
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS -no_inverters \
  -max_skew $CLOCK_MAX_SKEW
insert_root_buffer clk $CLOCK_PIN_BUFFER clkbuf_pin

# UNGATED LEAF NETS
# Walk from the clock port through the tree's buffers, never through a clock gate, and keep the nets that
# clock registers.
set clock_net [[$block findBTerm clk] getNet]
set pending [list $clock_net]
set leaves {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[regexp {^SDFH} [$master getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "no ungated leaf net found below [$clock_net getName]"
}

# SRAMS ON THE REGISTER TREE
# Each SRAM's gate sits beside the macro's clock pin with a buffer behind it, a copy of the leaf buffer nearest
# the pin. The gate is fed from a net some buffer levels above that leaf buffer, so that the macro's clock comes
# ahead of the registers' and the 50 ps hold of its inputs takes fewer delay cells. Hung on a leaf net itself, the
# macro's 25 fF pin slowed that leaf's edges to 134 ps at TT.
set halo_x [lindex $MACRO_PLACE_HALO 0]
set index 0
foreach pair $sram_gates {
  lassign $pair macro_pin gate
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$iterm getInst]
          set best_distance $distance
        }
      }
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $SRAM_GATE_FEED_LEVELS} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $feed
  set gated_net [$macro_pin getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $macro_pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  set pitch [ord::microns_to_dbu [expr {$halo_x + 0.5}]]
  $buffer setLocation [expr {$pin_x + $pitch}] $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$pin_x + 2 * $pitch}] $pin_y
  $gate setPlacementStatus PLACED
  set_dont_touch [get_cells sram_clock_buffer_$index]
  puts [format "%s clocked by %s and sram_clock_buffer_%d from %s, a copy of %s" [[$macro_pin getInst] getName] \
    [$gate getName] $index [$feed getName] [$best getName]]
  incr index
}

# SCAN ORDER
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set scan_in [lsort -dictionary [lsearch -all -inline $ports scan_in*]]
set scan_out [lsort -dictionary [lsearch -all -inline $ports scan_out*]]
lassign [order_scan_chains_by_clock $scan_in $scan_out $SCAN_STRIP_WIDTH] hops shared
puts "scan hops: $hops, $shared of them between flops of one clock leaf"

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that the port budgets count from the registers' mean
# clock arrival.
read_constraints_on_tree $::env(SDC_FILE) {estimate_parasitics -placement}
report_clock_skew
report_stage_timing $results
file rename -force $results/setup_paths.rpt $results/tree_setup_paths.rpt
file rename -force $results/hold_paths.rpt $results/tree_hold_paths.rpt

# REPAIR
# Hold waits for the global routes. Placement estimates put the branches behind the clock gates up to 25 ps
# early, and hold repair here padded paths that the routed tree never needed.
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_stage_timing $results

# SAVE
write_db $results/rdt_slice.odb
write_def $results/rdt_slice.def

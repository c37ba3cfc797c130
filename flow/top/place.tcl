set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/pin_cells.tcl

# DESIGN
read_db $::env(INPUT_DB)
if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
} else {
  puts "No slice timing view: paths into and out of the slices are not timed."
}
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# TIES
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2 $tie
}

# REGISTERS AT THE PINS
# The verdict and acknowledgment registers sit at their pins, since the specification's budgets leave 302 and
# 252 ps from register to pin. ack_ready completes the transfer at the edge that samples it, so the cells that
# it steers (the output clock gate, the skid and ack_valid registers) sit at its pin too.
set block [ord::get_db_block]
pin_sites_init {0 0}
set data_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    lappend data_ports $bterm
  }
}
reserve_pin_slots $data_ports $PORT_BUFFER
set pin_chains {}
set pin_cells {}
foreach bterm [$block getBTerms] {
  if {[regexp $PIN_REGISTER_OUTPUTS [$bterm getName]]} {
    if {[tied_output $bterm]} {
      continue
    }
    set cells [output_register $bterm]
    if {![llength $cells]} {
      error "no register found at [$bterm getName]"
    }
    lappend pin_chains $bterm $cells
    lappend pin_cells {*}$cells
  }
}
set ready_cells {}
foreach pattern $ACK_READY_CELLS {
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {![llength $found]} {
    error "no cell matches $pattern"
  }
  foreach name $found {
    lappend ready_cells [$block findInst $name]
  }
}
lappend pin_chains [$block findBTerm ack_ready] $ready_cells
lappend pin_cells {*}$ready_cells
lassign [place_at_pins $pin_chains] placed farthest
puts [format "cells beside their pins: %d, at most %.2f um away" $placed $farthest]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# OUTER SLICE TIES
# The outer slices' unused pass-through inputs are tied low. A tie for each pin
# would run one wire per pin down the 6.5 um strip at the die edge, which has
# too few tracks, so each run of neighbouring pins shares one tie in the nearer
# margin and its wire runs down the strip past them. The shared nets are kept
# from repair, which would split them again.
proc group_slice_ties {group_size} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdt_slice"} {
      lappend slices $inst
    }
  }
  foreach slice $slices {
    set loads {}
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set tie [$other getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          set box [$iterm getBBox]
          lappend loads [list $iterm $tie [expr {([$box yMin] + [$box yMax]) / 2}] [[$tie getMaster] getName]]
        }
      }
    }
    if {![llength $loads]} {
      continue
    }

    # Runs are taken along each edge of the slice on its own, so no shared net
    # crosses the slice.
    set box [$slice getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups 0
    foreach side {west east} {
      set edge_loads {}
      foreach load $loads {
        set pin_box [[lindex $load 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {($pin_x < $middle_x) == ($side eq "west")} {
          lappend edge_loads $load
        }
      }
      set edge_loads [lsort -integer -index 2 [lsort -index 3 $edge_loads]]
      set x [expr {$side eq "west" ? max([$core xMin], [$box xMin] - 2000) : min([$core xMax] - 2000, [$box xMax])}]
      for {set first 0} {$first < [llength $edge_loads]} {incr first $group_size} {
        set run [lrange $edge_loads $first [expr {$first + $group_size - 1}]]
        set keeper [lindex $run 0 1]
        set master [lindex $run 0 3]
        set shared [[$keeper findITerm [expr {[string match TIELO* $master] ? "L" : "H"}]] getNet]
        set centre [lindex $run [expr {[llength $run] / 2}] 2]
        foreach load [lrange $run 1 end] {
          lassign $load iterm tie
          set other_master [lindex $load 3]
          if {$other_master ne $master} {
            error "[$slice getName] mixes $master and $other_master in one run of tied pins"
          }
          set old_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $shared
          if {[llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
          }
        }
        set y [expr {$centre > $middle_y ? [$core yMax] - 1000 : [$core yMin] + 1000}]
        $keeper setLocation $x $y
        $keeper setPlacementStatus PLACED
        set_dont_touch [get_nets [$shared getName]]
        incr groups
      }
    }
    puts "[$slice getName]: [llength $loads] tied pins share $groups ties"
  }
}
group_slice_ties $TIE_GROUP_PINS

# SCAN CHAINS
set scan_inputs {}
set scan_outputs {}
foreach bit {16 17 18 19} {
  lappend scan_inputs "scan_in\[$bit\]"
  lappend scan_outputs "scan_out\[$bit\]"
}
puts "scan chains: [stitch_scan_chains $scan_inputs $scan_outputs $SCAN_STRIP_WIDTH] flops"

set scan_chains {}
foreach in_port $scan_inputs out_port $scan_outputs end [scan_end_cells $scan_inputs $scan_outputs] {
  lappend scan_chains [$block findBTerm $in_port] [list [lindex $end 0]] \
    [$block findBTerm $out_port] [list [lindex $end 1]]
  lappend pin_cells {*}$end
}
lassign [place_at_pins $scan_chains] placed farthest
puts [format "scan end flops beside their pins: %d, at most %.2f um away" $placed $farthest]

# SPARE CELLS
# Over the spine's rows between the inner slices. The slices' halo is the channel, so no cluster lands in one.
# Placed once the scan chains are stitched, so that no spare flop joins a chain.
set slice_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rdt_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box xMax]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
set core [[ord::get_db_block] getCoreArea]
set spine [list [lindex $slice_boxes 1 1] [$core yMin] [lindex $slice_boxes 2 0] [$core yMax]]
insert_spare_cells $spine [list $SLICE_CHANNEL $ROW_HALO_Y]

release_pin_cells $pin_cells

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $PORT_BUFFER
insert_buffer -buffer_cell $PORT_BUFFER -net scan_en -buffer_name scan_en_port -net_name scan_en_port

# Timing-driven placement may already have split an input's net over rebuffers, and buffer_ports then leaves that
# port without a buffer of its own. It gets one in front of them.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk scan_en}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] > 1} {
    set name [$bterm getName]
    insert_buffer -buffer_cell $PORT_BUFFER -net [$net getName] -buffer_name ${name}_port -net_name ${name}_port
  }
}

# Every data pin's buffer stands in the slot kept beside it, and repair leaves the pin's net alone.
lassign [place_port_buffers] placed farthest
puts [format "port buffers beside their pins: %d, at most %.2f um away" $placed $farthest]

# scan_en may be held by case analysis in a mode, and repair then leaves its
# net whole unless told, although it reaches every flop and all four slices.
repair_design -case_ports

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUPPLY OF NEW CELLS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
set report $::env(RESULTS_DIR)/place.rpt
estimate_parasitics -placement
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_wns}
tee -file $report -append {report_tns}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -file $report -append {report_design_area}

# SPINE REGION USE
# The spine region is bounded by the inner slices and the rows between them,
# and counts every standard cell whose centre lies in it, taps included.
set block [ord::get_db_block]
set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdt_slice"} {
    set slice_box [$inst getBBox]
    lappend slice_edges [$slice_box xMin] [$slice_box xMax]
  }
}
set slice_edges [lsort -integer $slice_edges]
set region_west [lindex $slice_edges 3]
set region_east [lindex $slice_edges 4]
set region_south [$slice_box yMin]
set region_north [$slice_box yMax]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([$box xMin], $region_west)}]
  set x1 [expr {min([$box xMax], $region_east)}]
  if {$x1 > $x0 && [$box yMin] >= $region_south && [$box yMax] <= $region_north} {
    set row_area [expr {$row_area + double($x1 - $x0) * ([$box yMax] - [$box yMin])}]
  }
}

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {$x > $region_west && $x < $region_east && $y > $region_south && $y < $region_north} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set spine_use [expr {100.0 * $cell_area / $row_area}]
tee -file $report -append [list puts [format "standard cells %d, spine region use %.1f%%" $cells $spine_use]]

# SAVE
write_db $::env(RESULTS_DIR)/plaster_rdt.odb
write_def $::env(RESULTS_DIR)/plaster_rdt.def
write_verilog $::env(RESULTS_DIR)/plaster_rdt.v

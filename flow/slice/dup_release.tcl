set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
set kit_corners $REPAIR_CORNERS
source $flow_dir/common/kit.tcl
source $flow_dir/common/timing.tcl
read_db $::env(INPUT_DB)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set spef $::env(SPEF_FILE)
read_constraints_on_tree $::env(SDC_FILE) [list foreach corner $kit_corners {read_spef -corner $corner $spef}]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# QUERIES
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_net {name pin} {
  set iterm [[inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  error "net [$net getName] has no driver"
}

proc centre {object} {
  if {[string match *dbITerm* $object]} {
    set object [$object getInst]
  }
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc average {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc microns {point} {
  return [format "(%.1f, %.1f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# Copies of a signal through buffers and inverters. Each entry is a net and its polarity against the start
# net, 0 for the same value and 1 for its complement.
proc copies {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        set step 0
      } elseif {[regexp {^INV} $cell]} {
        set step 1
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [list [$output getNet] [expr {$parity ^ $step}]]
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# The copy of the given polarity whose driver lies nearest to the point
proc nearest_copy {net parity point} {
  set best {}
  set best_distance {}
  foreach entry [copies $net] {
    lassign $entry copy copy_parity
    if {$copy_parity != $parity} {
      continue
    }
    set here [distance [centre [driver $copy]] $point]
    if {$best eq {} || $here < $best_distance} {
      set best $copy
      set best_distance $here
    }
  }
  if {$best eq {}} {
    error "no copy of [$net getName] with polarity $parity"
  }
  return $best
}

# The output net of a gate whose input nets are exactly the given ones
proc gate_of {nets} {
  set wanted [lsort [lmap net $nets {$net getName}]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set inputs {}
    set output NULL
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getNet] getName]
      } elseif {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {[lsort $inputs] eq $wanted && $output ne "NULL"} {
      return $output
    }
  }
  error "no gate of exactly {$wanted}"
}

proc flop_output {name} {
  return [pin_net $name QN]
}

proc slack_text {net} {
  set pin [driver $net]
  if {[string match *dbBTerm* $pin]} {
    set name [$pin getName]
    set object [get_ports $name]
  } else {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set object [get_pins $name]
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  return [format "%8.1f %8.1f" $setup $hold]
}

# FREE SPARES
# A spare is free while every input is on a tie net.
proc is_free {spare} {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach spare [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$spare getName] -> cluster kind] && $kind ne "tie" && [is_free $spare]} {
    dict lappend free $kind $spare
  }
}

proc take_spare {kind point} {
  global free taken
  set best {}
  set best_distance {}
  foreach spare [dict get $free $kind] {
    set here [distance [centre $spare] $point]
    if {$best eq {} || $here < $best_distance} {
      set best $spare
      set best_distance $here
    }
  }
  if {$best eq {}} {
    error "no free $kind spare left"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  lappend taken $best
  return $best
}

proc nearest_free_distance {kind point} {
  global free
  set best {}
  foreach spare [dict get $free $kind] {
    set here [distance [centre $spare] $point]
    if {$best eq {} || $here < $best} {
      set best $here
    }
  }
  return [expr {$best eq {} ? "-" : [format %.1f [ord::dbu_to_microns $best]]}]
}

# TAPPED NETS
# The configuration write of ACK_CONTROL is decoded from stage W, reusing the zero terms of the address that
# the ACK_COUNT and ACK_TIMEOUT decode already forms.
set pipeline u_pipeline
proc psn_zero {bit} {
  return [flop_output "u_pipeline.w_psn\\\[$bit\\\]\$_DFF_P_"]
}
set zero_5_8 [gate_of [lmap bit {5 6 7 8} {psn_zero $bit}]]
set zero_9_12 [gate_of [lmap bit {9 10 11 12} {psn_zero $bit}]]
set zero_17_20 [gate_of [lmap bit {17 18 19 20} {psn_zero $bit}]]
set zero_13_20 [gate_of [list $zero_17_20 {*}[lmap bit {13 14 15 16} {psn_zero $bit}]]]
set valid_low [flop_output "u_pipeline.w_valid\$_DFF_P_"]
set config_low [flop_output "u_pipeline.w_config\$_DFF_P_"]
set key_low [flop_output "u_pipeline.w_key\\\[0\\\]\$_DFF_P_"]
set reset_low [flop_output "reset\$_DFF_P_"]
set reason_low_0 [flop_output "result_word\\\[17\\\]\$_DFF_P_"]
set reason_low_1 [flop_output "result_word\\\[18\\\]\$_DFF_P_"]

set entries {}
foreach flop [$block getInsts] {
  if {[regexp {^u_coalesce\.g_entry\\\[(\d+)\\\]\.count_reached} [$flop getName] -> index]} {
    set gate [inst "u_coalesce.g_entry\\\[$index\\\].u_field_gate.u_icg"]
    set d [$flop findITerm D]
    lappend entries [list $index $flop [$d getNet] [[$gate findITerm ENA] getNet] \
      [get_property [get_pins [$flop getName]/D] slack_max]]
  }
}
set entries [lsort -real -index 4 $entries]
puts "coalescing entries: [llength $entries]"

# SPARE FLOP
# Taken from the cluster nearest the stage W registers that it decodes, and clocked from the ungated leaf
# whose nearest register lies closest to it.
set control_flop [take_spare sdfh [centre [driver $config_low]]]
set flop_point [centre $control_flop]
set leaf {}
set leaf_distance {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      set here [distance [centre $iterm] $flop_point]
      if {$leaf eq {} || $here < $leaf_distance} {
        set leaf $net
        set leaf_distance $here
        set neighbour [$iterm getInst]
      }
    }
  }
}
puts "control flop [$control_flop getName] at [microns $flop_point], leaf [$leaf getName], chain neighbour [$neighbour getName]"

# TAP REPORT
# Slack at each tapped net's driver, and the distance from it to the nearest free spare of each kind.
set report [open $results/taps.rpt w]
puts $report [format "%-44s %-16s %8s %8s  %s" net driver setup_ps hold_ps "nearest free spare, um: nand2 nor2 inv buf ao22 sdfh"]
set tapped [list address_zero_5_8 $zero_5_8 address_zero_9_12 $zero_9_12 address_zero_13_20 $zero_13_20]
foreach bit {0 1 2 3 4 21 22 23} {
  lappend tapped address_low_$bit [psn_zero $bit]
}
lappend tapped valid_low $valid_low config_low $config_low data_low_0 $key_low reset_low $reset_low \
  reason_low_0 $reason_low_0 reason_low_1 $reason_low_1
foreach entry $entries {
  lassign $entry index flop d enable
  lappend tapped entry_${index}_reached_next $d entry_${index}_field_enable $enable
}
foreach {role net} $tapped {
  set point [centre [driver $net]]
  set distances [lmap kind {nand2 nor2 inv buf ao22 sdfh} {nearest_free_distance $kind $point}]
  puts $report [format "%-44s %-16s %s  %s" "$role [$net getName]" [microns $point] [slack_text $net] $distances]
}
close $report

# EDITS
# The router takes note of every net that changes from here on.
global_route -start_incremental

# Each new gate is a free spare of its kind nearest to the point given, its inputs are cut from their tie
# nets, and its output gets a new net. Every net whose pins change is routed again.
set touched {}
set serial 0

proc cut_from_ties {spare} {
  global touched
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend touched $net
      $iterm disconnect
    }
  }
}

proc hook {spare pin net} {
  global touched
  set iterm [$spare findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc output_pin {spare} {
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# $(gate kind point {pin net ...}): takes a spare, wires its inputs, and returns its new output net
proc gate {kind point connections} {
  global block serial
  set spare [take_spare $kind $point]
  cut_from_ties $spare
  foreach {pin net} $connections {
    hook $spare $pin $net
  }
  set output [odb::dbNet_create $block eco_dup_release_$serial]
  incr serial
  hook $spare [output_pin $spare] $output
  return $output
}

proc drivers_of {nets} {
  return [lmap net $nets {centre [driver $net]}]
}

proc pair {kind a b} {
  return [gate $kind [average [drivers_of [list $a $b]]] [list A $a B $b]]
}

# DUP_RELEASE REGISTER
# The flop holds the bit itself and gives its complement. Its next state is
# !reset & (write ? data[0] : bit), formed as a NOR of reset and an AO22 of the complements.
set control_low [odb::dbNet_create $block eco_dup_release_low]
cut_from_ties $control_flop
hook $control_flop QN $control_low
hook $control_flop CLK $leaf

# SCAN
# The flop joins the chain just ahead of a register of the same leaf.
set chain_in [[$neighbour findITerm SI] getNet]
hook $control_flop SI $chain_in
hook $control_flop SE [[$neighbour findITerm SE] getNet]
hook $neighbour SI $control_low

set coalesce_point [average [lmap entry $entries {centre [lindex $entry 1]}]]
# REPEATED PACKET TERM
# repeat = dup_release & (reason == 1 | reason == 2), with the reason's complements from the result word:
# a NOR gives both bits set, an AO22 adds both clear (equal bits), and a NOR with the flop's complement
# leaves unequal bits with the bit set.
set both_set [pair nor2 $reason_low_0 $reason_low_1]
set equal [gate ao22 [average [list $coalesce_point {*}[drivers_of [list $reason_low_0 $reason_low_1]]]] \
  [list A1 $both_set A2 $both_set B1 $reason_low_0 B2 $reason_low_1]]
set repeat [gate nor2 $coalesce_point [list A $control_low B $equal]]

# ENTRY TERMS
# Each count flag's next state gets repeat & field_enable ORed in. The entries with the least setup slack
# come first. An entry takes an AO22 whose second pair repeats the old next state, if one is free within
# ENTRY_GATE_REACH of its flop. Otherwise it takes two NAND2 and an inverter nearby,
# NAND2(!next, NAND2(repeat, enable)), since the AO22 of a far cluster puts two long wires on its path.
set ENTRY_GATE_REACH 50.0
set reach [ord::microns_to_dbu $ENTRY_GATE_REACH]
set entry_loads {}
foreach entry $entries {
  lassign $entry index flop reached_next enable slack
  set entry_point [centre $flop]
  set output [odb::dbNet_create $block eco_dup_release_reached_$index]
  set form ao22
  set gates {}
  if {[nearest_free_distance ao22 $entry_point] ne "-" && [ord::microns_to_dbu [nearest_free_distance ao22 $entry_point]] <= $reach} {
    set spare [take_spare ao22 $entry_point]
    cut_from_ties $spare
    hook $spare A2 $enable
    hook $spare B1 $reached_next
    hook $spare B2 $reached_next
    hook $spare Y $output
    lappend entry_loads [list $spare A1]
    lappend gates $spare
  } else {
    set form nand2
    set inverse [gate inv $entry_point [list A $reached_next]]
    set spare [take_spare nand2 $entry_point]
    cut_from_ties $spare
    set enabled [odb::dbNet_create $block eco_dup_release_enabled_$index]
    hook $spare B $enable
    hook $spare Y $enabled
    lappend entry_loads [list $spare A]
    lappend gates $spare [driver $inverse]
    set last [take_spare nand2 $entry_point]
    cut_from_ties $last
    hook $last A $inverse
    hook $last B $enabled
    hook $last Y $output
    lappend gates $last
  }
  hook $flop D $output
  set far 0
  foreach spare $gates {
    if {[string match *dbITerm* $spare]} {
      set spare [$spare getInst]
    }
    set far [expr {max($far, [distance [centre $spare] $entry_point])}]
  }
  puts [format "entry %2d: slack %.1f ps, %s form, %s, at most %.1f um from its flop" $index $slack $form \
    [join [lmap spare $gates {expr {[string match *dbITerm* $spare] ? [[$spare getInst] getName] : [$spare getName]}}] " "] \
    [ord::dbu_to_microns $far]]
}

# REPEAT FAN-OUT
# The entry gates lie in several clusters. Each half of them, split by height, gets its own spare buffer.
set north {}
set south {}
foreach load $entry_loads {
  if {[lindex [centre [lindex $load 0]] 1] > [lindex $coalesce_point 1]} {
    lappend north $load
  } else {
    lappend south $load
  }
}
foreach group [list $north $south] {
  if {![llength $group]} {
    continue
  }
  set buffered [gate buf [average [lmap load $group {centre [lindex $load 0]}]] [list A $repeat]]
  foreach load $group {
    hook [lindex $load 0] [lindex $load 1] $buffered
  }
}

# ACK_CONTROL WRITE DECODE
# write = w_valid & w_config & psn == 2, from the zero terms of bits 23:2 and bits 1 and 0.
set valid [nearest_copy $valid_low 1 $flop_point]
set config [nearest_copy $config_low 1 $flop_point]
set low_21 [psn_zero 21]
set low_22 [psn_zero 22]
set low_23 [psn_zero 23]
set low_2 [psn_zero 2]
set low_3 [psn_zero 3]
set low_4 [psn_zero 4]
set low_1 [psn_zero 1]
set low_0 [psn_zero 0]

set term_1 [pair nand2 $zero_9_12 $zero_5_8]
set term_2 [pair nand2 $zero_13_20 $low_21]
set term_3 [pair nand2 $low_22 $low_23]
set term_4 [pair nand2 $low_2 $low_3]
set term_5 [pair nand2 $low_4 $valid]
set upper_1 [pair nor2 $term_1 $term_2]
set upper_2 [pair nor2 $term_3 $term_4]
set upper_3 [pair nor2 $term_5 $low_1]
set half_1 [pair nand2 $upper_1 $upper_2]
set half_2 [pair nand2 $upper_3 $config]
set address [pair nor2 $half_1 $half_2]
set write_low [pair nand2 $address $low_0]
set write [gate inv [centre [driver $write_low]] [list A $write_low]]

# DUP_RELEASE NEXT STATE
set data_low [nearest_copy $key_low 0 $flop_point]
set hold_or_load [gate ao22 [average [list $flop_point {*}[drivers_of [list $write $write_low $data_low]]]] \
  [list A1 $write A2 $data_low B1 $write_low B2 $control_low]]
set reset [nearest_copy $reset_low 1 $flop_point]
set next [gate nor2 $flop_point [list A $reset B $hold_or_load]]
hook $control_flop D $next

# TAKEN SPARES
set listing [open $results/spares_taken.rpt w]
foreach spare $taken {
  set pins {}
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $listing "[$spare getName] [[$spare getMaster] getName] [microns [centre $spare]] $pins"
}
close $listing
puts "spares taken: [llength $taken]"

# ROUTING
# Only the touched nets lose their wires. The base layers and every other cell stay as they are.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [llength $touched]"
set listing [open $results/nets_rerouted.rpt w]
foreach net $touched {
  puts $listing [$net getName]
}
close $listing
global_route -end_incremental

# Nets that the edits changed are estimated from their global routes, the rest keep the extracted parasitics.
report_stage_timing $results
file rename -force $results/timing.txt $results/global_timing.txt
file rename -force $results/setup_paths.rpt $results/global_setup_paths.rpt
file rename -force $results/hold_paths.rpt $results/global_hold_paths.rpt
if {[info exists ::env(ECO_STOP_AT_GLOBAL)]} {
  exit
}

file delete -force $results/route_drc.rpt
detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_route_report $results/route_drc.rpt

# SAVE
write_db $results/rdt_slice.odb
write_def $results/rdt_slice.def
write_verilog -remove_cells $FILL_CELLS $results/rdt_slice.v

# REPORTS
extract_for_timing $results/rdt_slice.spef
report_stage_timing $results
report_checks -path_delay max -through [get_nets $repeat] -fields {slew cap fanout} > $results/repeat_paths.rpt
report_checks -path_delay max -to [get_pins -of_objects [get_nets eco_dup_release_reached_*] -filter "direction == input"] \
  -group_path_count 30 -fields {slew cap fanout} > $results/entry_paths.rpt
puts "slew violations [sta::max_slew_violation_count]"

# LIBRARIES
# One corner a session, as in sign-off, so that no clock latency mixes corners.
set kit_corners $::env(CORNER)
source flow/common/kit.tcl

# DESIGN
# The hierarchy is kept, so that every hop can be named by the slice pins it crosses.
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# After the tree the port budgets count from the mean clock arrival, which the SDC takes from the extracted clock
# nets. Its set_load then needs the parasitics read once more.
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# TOP REFERENCE
# The top SDC's mean clock arrival counts only the top's own registers, as sign-off counts it at the top, where each
# slice is a block. With FLAT_TOP_REFERENCE = all every register of the flat design counts, which puts the reference
# inside a slice.
set top_reference [expr {[info exists ::env(FLAT_TOP_REFERENCE)] ? $::env(FLAT_TOP_REFERENCE) : "top"}]
if {$top_reference ni {all top}} {
  error "FLAT_TOP_REFERENCE must be all or top, not $top_reference"
}
if {$top_reference eq "top"} {
  rename all_registers ::flat_all_registers
  proc all_registers {args} {
    set kept {}
    foreach object [::flat_all_registers {*}$args] {
      set name [get_full_name $object]
      set inside 0
      foreach instance $::env(BLOCK_INSTANCES) {
        if {[string match $instance/* $name]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend kept $object
      }
    }
    return $kept
  }
}
read_sdc $::env(SDC_FILE)
set reference_pin [lindex [at_mean_arrival clk] end]
set reference_pin [expr {$reference_pin eq "clk" ? "none" : [get_full_name $reference_pin]}]
if {$top_reference eq "top"} {
  rename all_registers {}
  rename ::flat_all_registers all_registers
}
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
read_parasitics

set result [open $::env(RESULT_FILE) w]
puts $result "session corner $::env(CORNER) mode $::env(MODE) clock_tree_built $::env(CLOCK_TREE_BUILT)"
puts $result [format "clock clk period %.3f" [get_property [get_clocks clk] period]]

# ANNOTATION
# A driver without parasitics fails only where it has loads and a timed path crosses it. Tie cells carry no timed
# path, and an open output (the full adder's CON, which its sum output reads inside the cell) has no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set kind partial
    puts $result "annotation partial $count"
  } elseif {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set kind unannotated
    puts $result "annotation unannotated $count"
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] == 0} {
      puts $result "driver $kind $name loads unknown paths unknown"
      continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $object] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    set paths [llength [find_timing_paths -through $object -path_delay min_max -group_path_count 1]]
    puts $result "driver $kind $name loads $loads paths $paths"
  }
}

# WORST PATHS
proc worst {delay arguments} {
  set worst ""
  foreach end [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%.2f %s %s" {*}$worst]
}

puts $result "design setup [worst max {}]"
puts $result "design hold [worst min {}]"

# PATH REPORTS
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
}
set report [open $::env(PATHS_FILE) w]
puts $report $paths
close $report

# HOPS
# Each hop of a top-level bus is the set of paths that cross the named ports or slice pins. The inner slices carry
# the outer slices' buses through one station register each way.
proc bus_pins {instance names} {
  set found {}
  foreach name $names {
    foreach pin [get_pins -quiet $instance/$name] {
      lappend found $pin
    }
  }
  return $found
}

set hops {}
foreach {inner outer} {u_slice1 u_slice0 u_slice2 u_slice3} {
  lappend hops [list req spine $inner through [bus_pins $inner {req_valid req_data[*]}]]
  lappend hops [list req_credit $inner spine through [bus_pins $inner req_credit]]
  lappend hops [list req spine $inner.station through [bus_pins $inner {thru_spine_req_valid thru_spine_req_data[*]}]]
  lappend hops [list req $inner.station $outer through [bus_pins $outer {req_valid req_data[*]}]]
  lappend hops [list req_credit $outer $inner.station through [bus_pins $outer req_credit]]
  lappend hops [list req_credit $inner.station spine through [bus_pins $inner thru_spine_req_credit]]
  lappend hops [list res $inner spine through [bus_pins $inner {res_valid res_data[*]}]]
  lappend hops [list res $outer $inner.station through [bus_pins $outer {res_valid res_data[*]}]]
  lappend hops [list res $inner.station spine through [bus_pins $inner {thru_spine_res_valid thru_spine_res_data[*]}]]
  lappend hops [list ack $inner spine through [bus_pins $inner {ack_valid ack_data[*]}]]
  lappend hops [list ack $outer $inner.station through [bus_pins $outer {ack_valid ack_data[*]}]]
  lappend hops [list ack $inner.station spine through [bus_pins $inner {thru_spine_ack_valid thru_spine_ack_data[*]}]]
  lappend hops [list ack_credit spine $inner through [bus_pins $inner ack_credit]]
  lappend hops [list ack_credit spine $inner.station through [bus_pins $inner thru_spine_ack_credit]]
  lappend hops [list ack_credit $inner.station $outer through [bus_pins $outer ack_credit]]
}

# SCAN HOPS
# In func the chains run between the top's scan ports and the end flops inside the slices and the spine. Each
# slice's share is timed through its pins, and the chains hops cover every chain from or to the ports.
foreach instance $::env(BLOCK_INSTANCES) {
  lappend hops [list scan port $instance through [bus_pins $instance {scan_in[*]}]]
  lappend hops [list scan $instance port through [bus_pins $instance {scan_out[*]}]]
}
lappend hops [list scan port chains from [get_ports -quiet {scan_in[*]}]]
lappend hops [list scan chains port to [get_ports -quiet {scan_out[*]}]]

# TOP PORT HOPS
lappend hops [list header port spine from [get_ports {hdr_valid hdr_data[*]}]]
lappend hops [list header_ready spine port to [get_ports hdr_ready]]
lappend hops [list verdict spine port to [get_ports {vrd_valid vrd_data[*]}]]
lappend hops [list ack spine port to [get_ports {ack_valid ack_data[*]}]]
lappend hops [list ack_ready port spine from [get_ports ack_ready]]

foreach hop $hops {
  lassign $hop bus from to direction objects
  set name "$bus $from $to"
  if {[llength $objects] == 0} {
    puts $result "hop $name pins 0"
    continue
  }
  puts $result "hop $name pins [llength $objects] setup [worst max [list -$direction $objects]]"
  puts $result "hop $name pins [llength $objects] hold [worst min [list -$direction $objects]]"
}

puts $result "end"
close $result

# OUTPUT HOLD BY REGISTER
# Each output port of the top with the register that launches its earliest path, that register's clock arrival
# and the hold slack, beside the result.
set outputs [open [file rootname $::env(RESULT_FILE)].outputs w]
puts $outputs "# reference $top_reference, at $reference_pin: port slack_ps start start_clock_arrival_ps"
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    puts $outputs "$port untimed"
    continue
  }
  set start [get_property $path startpoint]
  with_output_to_variable text {report_arrival $start}
  set clock_arrival ""
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  if {[info exists early]} {
    set clock_arrival [format "%.2f" [expr {($early + $late) / 2}]]
    unset early late
  }
  puts $outputs [format "%s %.2f %s %s" $port [get_property $path slack] [get_full_name $start] $clock_arrival]
}
close $outputs

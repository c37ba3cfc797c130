# LIBRARIES
set corner $::env(CORNER)
set kit_corners $corner
source flow/common/kit.tcl

# DESIGN
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TOP)

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# As in sign-off: the tree is built, so the top's port budgets count from the mean clock arrival, and the parasitics
# are read again for the SDC's loads.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

set delay $::env(DELAY)
set clock [get_clocks clk]
set result [open $::env(RESULT_FILE) w]
puts $result [format "session corner %s delay %s period %.3f" $corner $delay [get_property $clock period]]

# MEAN CLOCK ARRIVAL
# Each copy's budgets count from the mean arrival over its own registers, as the slice's SDC takes it on its own.
set arrivals [::clock_arrival::sinks clk]
if {[dict size $arrivals] != 1} {
  error "expected the clock arrivals of one corner, got [dict keys $arrivals]"
}
set arrivals [dict get $arrivals [lindex [dict keys $arrivals] 0]]
foreach instance $::env(BLOCK_INSTANCES) {
  set count 0
  set sum 0.0
  dict for {pin time} $arrivals {
    if {[string match $instance/* [get_full_name $pin]]} {
      incr count
      set sum [expr {$sum + $time}]
    }
  }
  if {$count == 0} {
    error "no register of $instance has a clock arrival"
  }
  puts $result [format "mean %s %.3f registers %d" $instance [expr {$sum / $count}] $count]
}

# SLICE PINS
# A slice pin has no timing point of its own, so each one is taken at the slice's cells next to it: the loads of the
# port net inside on an input, its driver inside on an output. The net that crosses the pin then counts to the top.
# The required time is the arrival plus the slack, so that both belong to the worst edge.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

foreach instance $::env(BLOCK_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set inside [get_pins -quiet -of_objects [get_nets -quiet $instance/$name] -filter "is_hierarchical == 0"]
    set worst ""
    foreach leaf $inside {
      if {($direction eq "input") != ([get_property $leaf direction] eq "input")} {
        continue
      }
      set arrival [get_property $leaf arrival_$delay]
      set slack [get_property $leaf slack_$delay]
      if {![timed $arrival] || ![timed $slack]} {
        continue
      }
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $arrival $slack [get_full_name $leaf]]
      }
    }
    if {$worst eq ""} {
      puts $result "pin $instance $name $direction none"
      continue
    }
    lassign $worst arrival slack leaf
    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
    puts $result [format "pin %s %s %s arrival %.3f required %.3f at %s" $instance $name $direction $arrival $required $leaf]
  }
}

puts $result "end"
close $result

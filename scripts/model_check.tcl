# LIBRARIES
# The model is linked from Liberty alone, with the kit's buffers for the port driver.
set view $::env(VIEW)
set top $::env(TOP)
set corner $::env(CORNER)
if {$view eq "model"} {
  read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*]
} else {
  set kit_corners $corner
  source flow/common/kit.tcl
}

# DESIGN
# The model is timed as the one cell of a wrapper with the same ports. The layout is the level's own netlist, with
# each hardened block below it as its netlist and parasitics.
if {$view eq "model"} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design ${top}_wrapper
} else {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $top
}

proc read_parasitics {} {
  if {$::view eq "model"} {
    return
  }
  read_spef $::env(SPEF)
  foreach {instance spef} $::env(BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# CONSTRAINTS
# The layout gets the level's own SDC for its clock, derates and case analysis, as the views were written. The
# model gets only the global derates of the level above, which that level applies to the model's arcs.
if {$view eq "model"} {
  create_clock -name clk -period $::env(PERIOD) [get_ports clk]
  set_case_analysis 0 [get_ports scan_en]
  set handle [open $::env(DERATE_SDC)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line] && ![string match *get_lib_cells* $line]} {
      eval $line
    }
  }
  close $handle
} else {
  set ::timing_view 1
  read_sdc $::env(SDC_FILE)
}
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set period [get_property $clock period]

set result [open $::env(RESULT_FILE) w]
puts $result "session view $view corner $corner period $period"

# MINIMUM PERIOD
# The model's minimum_period holds the setup uncertainty, so the layout's is taken with the SDC's uncertainty.
if {$view eq "model"} {
  with_output_to_variable text { report_check_types -min_period -verbose }
  if {[regexp {(-?[\d.]+)\s+min period} $text -> found]} {
    puts $result "period [expr {abs($found)}]"
  } else {
    puts $result "period none"
  }
} else {
  with_output_to_variable text { report_clock_min_period }
  if {[regexp {period_min = ([\d.]+)} $text -> found]} {
    puts $result "period $found"
  } else {
    puts $result "period none"
  }
}

# PORT ENVIRONMENT
# Every port is timed against the ideal clock edge at the clock port, with no uncertainty, from one driver and
# into one load, the same on both sides.
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]
set_driving_cell -lib_cell $::env(DRIVER) -pin Y [all_inputs]
set_load $::env(LOAD) [all_outputs]
read_parasitics

# PORTS
proc slack {port check} {
  set value [get_property $port slack_$check]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  return [format %.3f $value]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  puts $result "port $name $direction setup [slack $port max] hold [slack $port min]"
}

# CLOCK LATENCY
# A model's clock tree paths are written without derates, and the timer adds none to them.
unset_timing_derate
if {$view eq "model"} {
  with_output_to_variable text { report_clock_latency -include_internal_latency }
} else {
  with_output_to_variable text { report_clock_latency }
}
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^(rise|fall) -> } $line -> found]} {
    set edge $found
  } elseif {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
    puts $result "latency $edge $early $late"
    set edge ""
  }
}

puts $result "end"
close $result

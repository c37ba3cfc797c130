# CLOCK BALANCE
# A clock buffer takes over the given pins from their net, and is placed at the first of them.
proc insert_clock_buffer {iterms master name} {
  set block [ord::get_db_block]
  set source [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set box [[lindex $iterms 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A slice's registers are taken to sit at their mean arrival after the clock pin, which the slice's views stage
# writes for SS.
proc slice_insertion {file} {
  if {![file exists $file]} {
    error "no register insertion delay of the slice at $file"
  }
  set handle [open $file]
  set delay [string trim [read $handle]]
  close $handle
  if {![string is double -strict $delay] || $delay <= 0} {
    error "$file holds no insertion delay: $delay"
  }
  return $delay
}

proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc balance_report {slices insertion parasitics} {
  uplevel #0 $parasitics
  set spine [mean_clock_arrival clk slow]
  set report [format "spine %.1f ps" $spine]
  set arrivals {}
  foreach slice $slices {
    set arrival [expr {[pin_arrival [$slice getName]/clk] + $insertion}]
    lappend arrivals $arrival
    append report [format ", %s %.1f" [$slice getName] $arrival]
  }
  puts "clock balance at SS: $report"
  return [list $spine $arrivals]
}


# PORT REGISTERS
# Cells that pass a port's bit on unchanged or inverted, as synthesis and repair put them between a register
# and its pin.
set pass_pattern {^(BUF|HB|INV|CKINV)}

# The register that drives an output port, directly or through buffers and inverters, with those cells, nearest
# the pin first. Empty where the port is driven by logic.
proc output_register {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return [concat $cells [list $inst]]
    }
    if {![regexp $::pass_pattern $master]} {
      return {}
    }
    lappend cells $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Whether an output port is tied, directly or through buffers.
proc tied_output {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp $::pass_pattern $master]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# SITES BESIDE THE PINS
# Rows and the intervals that fixed cells (taps, end caps, macros with their halos) and earlier picks take in
# each, in database units.
proc pin_sites_init {halo} {
  set block [ord::get_db_block]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set ::pin_row_height [$site getHeight]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth]]
  }
  set ::pin_rows {}
  foreach y [lsort -integer [dict keys $segments]] {
    lappend ::pin_rows [list $y [dict get $segments $y]]
  }
  set ::pin_taken [dict create]
  set margin_x [ord::microns_to_dbu [lindex $halo 0]]
  set margin_y [ord::microns_to_dbu [lindex $halo 1]]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      pin_sites_take [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
    } else {
      pin_sites_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc pin_sites_take {x0 y0 x1 y1} {
  set index 0
  foreach row $::pin_rows {
    set y [lindex $row 0]
    if {$y < $y1 && $y + $::pin_row_height > $y0} {
      dict lappend ::pin_taken $index [list $x0 $x1]
    }
    incr index
  }
}

# The free site nearest to (x, y) for a cell of the given width, its lower left corner, searching rows up to
# reach_rows away, as {x y orient row}. The site is taken.
proc take_site {width x y {reach_rows 12}} {
  set best ""
  set start [expr {int(round(double($y - [lindex $::pin_rows 0 0]) / $::pin_row_height))}]
  for {set index [expr {max(0, $start - $reach_rows)}]} \
      {$index <= min([llength $::pin_rows] - 1, $start + $reach_rows)} {incr index} {
    lassign [lindex $::pin_rows $index] row_y segments
    set taken [expr {[dict exists $::pin_taken $index] ? [dict get $::pin_taken $index] : {}}]
    set candidates [list $x]
    foreach interval $taken {
      lassign $interval t0 t1
      lappend candidates $t1 [expr {$t0 - $width}]
    }
    foreach segment $segments {
      lassign $segment row_x0 row_x1 orient site
      foreach candidate [concat $candidates [list $row_x0 [expr {$row_x1 - $width}]]] {
        set candidate [expr {$row_x0 + ($candidate - $row_x0 + $site - 1) / $site * $site}]
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set free 1
        foreach interval $taken {
          lassign $interval t0 t1
          if {$candidate < $t1 && $candidate + $width > $t0} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate $row_y $orient $index]
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost x y orient index
  dict lappend ::pin_taken $index [list $x [expr {$x + $width}]]
  return [list $x $y $orient $index]
}

# Puts a cell on the free site nearest to (x, y) and fixes it there, so that global placement keeps it and places
# the rest around it.
proc place_beside {inst x y} {
  set site [take_site [[$inst getMaster] getWidth] $x $y]
  if {$site eq ""} {
    error "no free site near [$inst getName]"
  }
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# The middle of a port's first pin.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORT BUFFER SLOTS
# The site next to each data pin is kept for its port buffer, which placement inserts later, so that the
# registers placed beside the pins do not take it.
proc reserve_pin_slots {bterms master_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set ::pin_slots [dict create]
  foreach bterm $bterms {
    lassign [pin_centre $bterm] pin_x pin_y
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $::pin_row_height / 2, [$core yMin]), [$core yMax] - $::pin_row_height)}]
    set site [take_site $width $x $y]
    if {$site eq ""} {
      error "no free site beside [$bterm getName]"
    }
    dict set ::pin_slots [$bterm getName] [list {*}$site $width]
  }
}

# Moves each port's buffer into its slot and keeps it and the pin's net from repair. Returns the number of
# buffers placed and the largest distance from a pin in um.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set placed 0
  set farthest 0
  dict for {name slot} $::pin_slots {
    lassign $slot x y orient index width
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set cells {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
      }
    }
    # An unread input has nothing to buffer.
    if {![llength $cells] && [$bterm getIoType] eq "INPUT"} {
      continue
    }
    if {[llength $cells] != 1 || ![regexp {^BUF} [[[lindex $cells 0] getMaster] getName]]} {
      error "$name has no port buffer of its own"
    }
    set buffer [lindex $cells 0]
    # A buffer that repair sized up beyond the slot takes the nearest free site that fits it.
    if {[[$buffer getMaster] getWidth] > $width} {
      set site [take_site [[$buffer getMaster] getWidth] $x $y]
      if {$site eq ""} {
        error "no free site beside $name for its port buffer"
      }
      lassign $site x y orient
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
    lassign [pin_centre $bterm] pin_x pin_y
    set distance [expr {abs($x + [[$buffer getMaster] getWidth] / 2 - $pin_x) + abs($y - $pin_y)}]
    set farthest [expr {max($farthest, $distance)}]
    incr placed
  }
  return [list $placed [ord::dbu_to_microns $farthest]]
}

# Places each chain of cells beside its pin, in the order given, the first cell nearest the pin. Returns the
# number of cells placed and the largest distance from a pin in um.
proc place_at_pins {chains} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed 0
  set farthest 0
  foreach {bterm cells} $chains {
    lassign [pin_centre $bterm] pin_x pin_y
    foreach inst $cells {
      if {[$inst isFixed]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($pin_y - $::pin_row_height / 2, [$core yMin]), [$core yMax] - $::pin_row_height)}]
      place_beside $inst $x $y
      lassign [$inst getLocation] cell_x cell_y
      set distance [expr {abs($cell_x + $width / 2 - $pin_x) + abs($cell_y - $pin_y)}]
      set farthest [expr {max($farthest, $distance)}]
      incr placed
    }
  }
  return [list $placed [ord::dbu_to_microns $farthest]]
}

# Fixed cells go back to PLACED, so that repair may size them and legalization may move them a little.
proc release_pin_cells {cells} {
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# CLOCK ROOT AT THE PIN
# A buffer beside the clock pin takes over every load of the port's net, so that the port sees one input pin on a
# short wire, and the timing views count little of the pin's net.
proc insert_root_buffer {port master name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavor. Both give QN, so the
# function is kept and the chains invert at each flop. Synthesis may not use SDFH,
# but the flow may size the flops that the swap brings in.
unset_dont_use SDFH*

proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_term [$block findBTerm $scan_enable_port]
  set scan_enable [$enable_term getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $scan_enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name] || [regexp {^SDFH} $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    set twin [$db findMaster SDFHx${drive}_$flavor]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# SCAN CHAIN STITCHING
# Flops are split into equal groups by x, and each group is walked in strips of
# strip_width, up one strip and down the next, so a chain's hops stay short.
# Each chain's first and last flop are the free flops nearest its scan_in and scan_out pins, taken ahead of the
# groups, so that the port paths hold only the way between pin and flop.
proc stitch_scan_chains {scan_in_ports scan_out_ports strip_width} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_width]
  set ends [scan_end_flops $scan_in_ports $scan_out_ports]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [lsearch -exact $ends $inst] < 0} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set chains [llength $scan_in_ports]
  set total [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set group [lrange $flops $first $last]
    set west [lindex $group 0 1]
    set ordered {}
    foreach flop $group {
      lassign $flop inst x y
      set column [expr {($x - $west) / $strip}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend ordered [list $inst $column $height]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [list [list [lindex $ends [expr {2 * $chain}]]] {*}$ordered \
      [list [lindex $ends [expr {2 * $chain + 1}]]]]

    set in_term [$block findBTerm [lindex $scan_in_ports $chain]]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $previous
    }
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # Scan outputs are tied low in the netlist until they are stitched.
    set out_term [$block findBTerm [lindex $scan_out_ports $chain]]
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0
        && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  return [expr {$total + [llength $ends]}]
}

# The free scan flop nearest each chain's scan_in pin, then the one nearest its scan_out pin, as a flat list of
# first and last flops. Flops already fixed beside other pins are left to those.
proc scan_end_flops {scan_in_ports scan_out_ports} {
  set block [ord::get_db_block]
  set free {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![$inst isFixed]} {
      lassign [$inst getLocation] x y
      lappend free [list $inst $x $y]
    }
  }
  set ends {}
  foreach in_port $scan_in_ports out_port $scan_out_ports {
    foreach port [list $in_port $out_port] {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best -1
      set index 0
      foreach entry $free {
        lassign $entry inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best < 0} {
        error "no free scan flop for $port"
      }
      lappend ends [lindex $free $best 0]
      set free [lreplace $free $best $best]
    }
  }
  return $ends
}

# SCAN CHAIN ORDER BY CLOCK LEAF
# Cells that pass a chain's bit on, as repair puts them between a QN and the next SI: buffers, delay cells and
# inverters, the clock inverters that synthesis also uses among them.
set buffer_pattern {^(BUF|HB|INV|CKINV)}
set inverter_pattern {^(INV|CKINV)}

# Once the tree is built, each chain keeps its flops but visits them one leaf net after the other, so that
# most hops join two flops on the same clock buffer and need no hold delay. Leaves are taken in strips of
# strip_width by their centres, up one strip and down the next, and the flops of a leaf the same way.
proc order_scan_chains_by_clock {scan_in_ports scan_out_ports strip_width} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_width]
  set hops 0
  set shared 0
  set before [function_pins $block]

  foreach in_port $scan_in_ports out_port $scan_out_ports {
    # Chain as stitched, from its scan input through port and repair buffers. The new order starts on the net
    # where the first flop's SI was.
    set flops {}
    set net [[$block findBTerm $in_port] getNet]
    set head ""
    while {1} {
      set next [scan_load $net]
      if {$next eq ""} {
        break
      }
      lassign $next flop si
      if {$head eq ""} {
        set head [$si getNet]
      }
      lappend flops $flop
      $si disconnect
      set net [[$flop findITerm QN] getNet]
    }
    if {$head eq ""} {
      error "no flop on the chain of $in_port"
    }
    set last [lindex $flops end]
    if {[scan_source [[$block findBTerm $out_port] getNet]] ne $last} {
      error "chain of $in_port does not end at $out_port"
    }

    # Leaf centres
    set members [dict create]
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      lassign [$flop getLocation] x y
      dict lappend members [$leaf getName] [list $flop $x $y]
    }
    set leaves {}
    dict for {leaf list} $members {
      set x_sum 0
      set y_sum 0
      foreach member $list {
        incr x_sum [lindex $member 1]
        incr y_sum [lindex $member 2]
      }
      lappend leaves [list $leaf [expr {$x_sum / [llength $list]}] [expr {$y_sum / [llength $list]}]]
    }

    # New order
    # The first and last flops stay, beside their scan pins. The path from the last one's QN to the scan output
    # may also share buffers and inverters with the function.
    set first [lindex $flops 0]
    set ordered [list [list $first]]
    foreach leaf [snake_order $leaves $strip] {
      foreach member [snake_order [dict get $members [lindex $leaf 0]] $strip] {
        if {[lindex $member 0] ne $last && [lindex $member 0] ne $first} {
          lappend ordered $member
        }
      }
    }
    lappend ordered [list $last]

    # Restitch
    set previous $head
    set previous_leaf ""
    foreach member $ordered {
      set flop [lindex $member 0]
      [$flop findITerm SI] connect $previous
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf eq $leaf} {
        incr shared
      }
      incr hops
      set previous_leaf $leaf
      set previous [[$flop findITerm QN] getNet]
    }
  }
  remove_unloaded_buffers $block

  # Every pin but the scan inputs keeps its net, or the new order would have changed the function.
  dict for {pin net} [function_pins $block] {
    if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
      error "scan order moved $pin to $net"
    }
  }
  return [list $hops $shared]
}

# The net of every signal pin but the scan flops' SI, by instance and pin name.
proc function_pins {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    set scan [regexp {^SDFH} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isSpecial] || ($scan && $name eq "SI")} {
        continue
      }
      set net [$iterm getNet]
      dict set pins [$inst getName]/$name [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

# The flop whose SI a net reaches, directly or through the buffers and inverter pairs of repair, and that
# SI pin. inverted tells whether the net carries the complement of the chain's bit.
proc scan_load {net {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^SDFH} [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] $iterm]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp $::buffer_pattern $master_name]} {
      continue
    }
    set flip [regexp $::inverter_pattern $master_name]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_load [$output getNet] [expr {$inverted ^ $flip}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# The scan flop whose QN drives a net, directly or through buffers and inverters.
proc scan_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }] 0] getNet]
  }
}

# Sorts {item x y} entries up one strip and down the next.
proc snake_order {entries strip} {
  set west [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set column [expr {($x - $west) / $strip}]
    lappend keyed [list $entry $column [expr {$column % 2 ? -$y : $y}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Buffers and inverters left driving nothing once the chains are restitched, removed until none is left. Spare
# buffers and inverters drive nothing either and are dont_touch, which keeps them.
proc remove_unloaded_buffers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp $::buffer_pattern [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr removed
          break
        }
      }
    }
  }
}

# The first and last flop of each stitched chain.
proc scan_end_cells {scan_in_ports scan_out_ports} {
  set block [ord::get_db_block]
  set ends {}
  foreach in_port $scan_in_ports out_port $scan_out_ports {
    set first [lindex [scan_load [[$block findBTerm $in_port] getNet]] 0]
    set last [scan_source [[$block findBTerm $out_port] getNet]]
    if {$first eq "" || $last eq ""} {
      error "chain from $in_port to $out_port has no end flop"
    }
    lappend ends [list $first $last]
  }
  return $ends
}

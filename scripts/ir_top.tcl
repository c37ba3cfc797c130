package require json

# LAYOUT
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)

set db [ord::get_db]
set out_dir $::env(OUT_DIR)
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set supply 0.7  ;# typical corner, as in the power run
set limit_pct $::env(LIMIT_PCT)
set nets {VDD VSS}

# LOAD CELL
# A load has a VDD and a VSS pin on M6, one on each strap of a pair, so one instance draws from both nets. The
# masters go in through a LEF of their own, because the timing network does not see masters made later, and the
# solver asks it for every instance.
set slice_master [$db findMaster rdt_slice]
set m6 [$tech findLayer M6]
proc m6_boxes {master net_name} {
  global m6
  set boxes {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m6} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$boxes eq {}} {
    error "the slice abstract has no M6 shapes on $net_name"
  }
  return $boxes
}
set pin_boxes [dict create VDD [m6_boxes $slice_master VDD] VSS [m6_boxes $slice_master VSS]]

# Each VDD strap pairs with the nearest VSS strap. A pair is known by the VSS strap's offset from the VDD strap and
# the strap width, and a mirror about x turns the offset round.
set pairs {}
foreach vdd_box [dict get $pin_boxes VDD] {
  set best {}
  foreach vss_box [dict get $pin_boxes VSS] {
    set offset [expr {[lindex $vss_box 1] - [lindex $vdd_box 1]}]
    if {$best eq {} || abs($offset) < abs($best)} {
      set best $offset
    }
  }
  set height [expr {[lindex $vdd_box 3] - [lindex $vdd_box 1]}]
  dict set pairs "$best $height" 1
  dict set pairs "[expr {-$best}] $height" 1
}
set load_width 288
set lef [open $out_dir/loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
proc load_name {offset height} {
  return [format load_%s%d_%d [expr {$offset < 0 ? "below" : "above"}] [expr {abs($offset)}] $height]
}
proc microns {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}
foreach pair [dict keys $pairs] {
  lassign $pair offset height
  set name [load_name $offset $height]
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $lef "  SIZE [microns $load_width] BY [microns [expr {abs($offset) + $height}]] ;"
  foreach {net_name use bottom} [list VDD POWER [expr {max(0, -$offset)}] VSS GROUND [expr {max(0, $offset)}]] {
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $lef "        RECT 0 [microns $bottom] [microns $load_width] [microns [expr {$bottom + $height}]] ;"
    puts $lef "    END\n  END $net_name"
  }
  puts $lef "END $name\n"
}

# The centre load has a box on every strap at the slice's centre line, all of one pin, as the sign-off solver joins
# a slice's pin shapes at one node there.
set slice_height [$slice_master getHeight]
puts $lef "MACRO load_centre\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [microns $load_width] BY [microns $slice_height] ;"
foreach {net_name use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach box [dict get $pin_boxes $net_name] {
    puts $lef "        RECT 0 [microns [lindex $box 1]] [microns $load_width] [microns [lindex $box 3]] ;"
  }
  puts $lef "    END\n  END $net_name"
}
puts $lef "END load_centre\n"
puts $lef "END LIBRARY"
close $lef
read_lef $out_dir/loads.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# SHEET AND CUT RESISTANCES
# The technology LEF has none. These are the figures of the top's sign-off IR run, in ohm per square and ohm per cut,
# which follow the kit's RC settings and give M8 and M9 the figure of M7.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# SLICE POWER
set report [open $::env(SLICE_REPORT)]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
if {![dict exists $figures power_mw]} {
  error "$::env(SLICE_REPORT) has no power_mw"
}
set slice_mw [expr {[dict get $figures power_mw] * $::env(SLICE_POWER_SCALE)}]

# SLICE PINS AS STRAPS
# Every M6 pin shape of each slice becomes a strap of its net, so the current that the loads draw below runs along
# the pin as it does in the slice.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdt_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "found [llength $slices] rdt_slice instances, not 4"
}
if {$::env(LOADS) ni {spread map centre abstract}} {
  error "LOADS must be spread, map, centre or abstract"
}

# In abstract mode the slices stay, and the solver draws each one's current at the pin shapes of the abstract that
# it reads, as the sign-off run does.
set converted [expr {$::env(LOADS) eq "abstract" ? {} : $slices}]
set straps {}
foreach inst $converted {
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "[$inst getName] has orientation $orient"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set boxes {}
    foreach box [dict get $pin_boxes $net_name] {
      lassign $box x0 y0 x1 y1
      if {$flip_x} {
        lassign [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox xMax] - $x0}]] x0 x1
      } else {
        lassign [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox xMin] + $x1}]] x0 x1
      }
      if {$flip_y} {
        lassign [list [expr {[$bbox yMax] - $y1}] [expr {[$bbox yMax] - $y0}]] y0 y1
      } else {
        lassign [list [expr {[$bbox yMin] + $y0}] [expr {[$bbox yMin] + $y1}]] y0 y1
      }
      odb::dbSBox_create $wire $m6 $x0 $y0 $x1 $y1 STRIPE
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
    dict set straps [$inst getName] $net_name [lsort -integer -index 1 $boxes]
  }
}

# LOADS
# The slice's M5 straps, 5.4 um apart, carry its current up into the M6 pins, so in spread and map modes a load sits
# at every such spacing along each pair. Spread mode gives each load an equal share. Map mode gives it the power
# that the slice's own run found in the bins nearest to it. In centre mode each slice gets one load on its centre line.
proc add_load {master name x y orient} {
  global block nets loads
  set load [odb::dbInst_create $block $master $name]
  $load setOrient $orient
  $load setLocation $x $y
  $load setPlacementStatus FIRM
  foreach net_name $nets {
    [$load findITerm $net_name] connect [$block findNet $net_name]
  }
  lappend loads $load
}
set load_pitch [expr {round(5.4 * $dbu)}]
set loads {}
set load_rows {}
foreach inst $converted {
  set slice_name [$inst getName]
  set bbox [$inst getBBox]
  if {$::env(LOADS) eq "centre"} {
    lassign [lindex [dict get $straps $slice_name VDD] 0] x0 - x1
    add_load [$db findMaster load_centre] slice_load_$slice_name [expr {($x0 + $x1 - $load_width) / 2}] [$bbox yMin] \
      [expr {[$inst getOrient] in {MX R180} ? "MX" : "R0"}]
    continue
  }
  set vss_boxes [dict get $straps $slice_name VSS]
  set row 0
  foreach vdd_box [dict get $straps $slice_name VDD] {
    lassign $vdd_box x0 y0 x1 y1
    set partner {}
    foreach vss_box $vss_boxes {
      set distance [expr {abs([lindex $vss_box 1] - $y0)}]
      if {$partner eq {} || $distance < $best} {
        set partner $vss_box
        set best $distance
      }
    }
    set master [$db findMaster [load_name [expr {[lindex $partner 1] - $y0}] [expr {$y1 - $y0}]]]
    set count [expr {($x1 - $x0) / $load_pitch}]
    set first [expr {$x0 + ($x1 - $x0 - ($count - 1) * $load_pitch) / 2}]
    set bottom [expr {min($y0, [lindex $partner 1])}]
    set top [expr {max($y1, [lindex $partner 3])}]
    set row_loads {}
    for {set column 0} {$column < $count} {incr column} {
      add_load $master slice_load_${slice_name}_${row}_$column [expr {$first + $column * $load_pitch - $load_width / 2}] \
        $bottom R0
      lappend row_loads [lindex $loads end]
    }
    dict lappend load_rows $slice_name [list [expr {($bottom + $top) / 2}] $first $row_loads]
    incr row
  }
}
if {$::env(LOADS) eq "abstract"} {
  set loads $slices
}
set per_slice [expr {[llength $loads] / [llength $slices]}]
puts "loads: $per_slice per slice, [format %.4f [expr {$slice_mw / $per_slice}]] mW each of [format %.3f $slice_mw] mW"

# POWER MAP
# Each bin of the slice's power goes to the nearest load, with the bin mirrored as the copy is.
set load_watts {}
if {$::env(LOADS) eq "map"} {
  set map_file [open $::env(POWER_MAP)]
  set bins {}
  set map_w 0.0
  while {[gets $map_file line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line x y watts
    lappend bins [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $watts
    set map_w [expr {$map_w + $watts}]
  }
  close $map_file
  if {$map_w <= 0} {
    error "$::env(POWER_MAP) holds no power"
  }
  foreach inst $slices {
    set bbox [$inst getBBox]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set rows [dict get $load_rows [$inst getName]]
    foreach {x y watts} $bins {
      set x [expr {$flip_x ? [$bbox xMax] - $x : [$bbox xMin] + $x}]
      set y [expr {$flip_y ? [$bbox yMax] - $y : [$bbox yMin] + $y}]
      set nearest {}
      foreach row $rows {
        set distance [expr {abs([lindex $row 0] - $y)}]
        if {$nearest eq {} || $distance < $best} {
          set nearest $row
          set best $distance
        }
      }
      lassign $nearest - first row_loads
      set column [expr {max(0, min([llength $row_loads] - 1, round(double($x - $first) / $load_pitch)))}]
      set load [lindex $row_loads $column]
      set share [expr {$watts / $map_w * $slice_mw * 1e-3}]
      if {[dict exists $load_watts $load]} {
        set share [expr {$share + [dict get $load_watts $load]}]
      }
      dict set load_watts $load $share
    }
  }
  set assigned [tcl::mathop::+ {*}[dict values $load_watts]]
  if {abs($assigned - [llength $slices] * $slice_mw * 1e-3) > 1e-6 * $assigned} {
    error [format "the power map gave the loads %.4f mW, not %d times %.4f mW" [expr {$assigned * 1e3}] \
      [llength $slices] $slice_mw]
  }
  set heaviest [tcl::mathfunc::max {*}[dict values $load_watts]]
  puts [format "power map: %d bins, heaviest load %.4f mW, %.1f times the even share" [expr {[llength $bins] / 3}] \
    [expr {$heaviest * 1e3}] [expr {$heaviest * 1e3 / ($slice_mw / $per_slice)}]]
}
foreach inst $converted {
  odb::dbInst_destroy $inst
}

# POWER
set corner [sta::cmd_scene]
foreach net_name $nets {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
}
foreach load $loads {
  if {$::env(LOADS) eq "map"} {
    if {[dict exists $load_watts $load]} {
      psm::set_inst_power $load $corner [dict get $load_watts $load]
    }
  } else {
    psm::set_inst_power $load $corner [expr {$slice_mw * 1e-3 / $per_slice}]
  }
}
set cell_file [open $::env(CELL_POWER)]
gets $cell_file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  error "$::env(CELL_POWER): unexpected header $header"
}
set cell_w 0.0
set missing_w 0.0
set missing 0
while {[gets $cell_file line] >= 0} {
  lassign [split $line \t] name master - - - watts
  if {$master eq "rdt_slice" || $watts == 0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    incr missing
    set missing_w [expr {$missing_w + $watts}]
    continue
  }
  psm::set_inst_power $inst $corner $watts
  set cell_w [expr {$cell_w + $watts}]
}
close $cell_file
puts [format "top cells: %.3f mW" [expr {$cell_w * 1e3}]]
if {$missing > 0} {
  error [format "%d instances of %s (%.4f mW) are not in the layout" $missing $::env(CELL_POWER) [expr {$missing_w * 1e3}]]
}

# FEED POINTS
# The solver feeds a net over its block pins. The top's own M9 pins become plain straps, and one new pin holds a
# strap-wide square at each feed point.
set sources_file [open $::env(SOURCES_FILE)]
set sources [read $sources_file]
close $sources_file
set m9 [$tech findLayer M9]
foreach net_name $nets {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set m9_straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend m9_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $sources - points]} {
    error "$::env(SOURCES_FILE) has no sources for $net_name"
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach strap $m9_straps {
      lassign $strap x0 y0 x1 y1
      if {$layer eq "M9" && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set half [expr {($x1 - $x0) / 2}]
        odb::dbBox_create $pin $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
        set found 1
        break
      }
    }
    if {!$found} {
      error "feed point $layer $x $y of $net_name lies on no M9 strap of the net"
    }
    incr count
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: $count feed points"
}

# ANALYSIS
set load_names {}
foreach load $loads {
  dict set load_names [$load getName] 1
}
set failed 0
set lines {}
foreach net_name $nets {
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

  # Worst node of the net, read back from the solver's node voltages.
  set csv [open $out_dir/$net_name.voltage.csv]
  gets $csv
  set worst -1.0
  set worst_load -1.0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name - - x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name at ($x, $y) um"
    }
    if {[dict exists $load_names $name] && $drop > $worst_load} {
      set worst_load $drop
      set where_load "$name at ($x, $y) um"
    }
  }
  close $csv
  if {$worst < 0 || $worst_load < 0} {
    error "$net_name: the solver wrote no node voltages for the slice loads"
  }
  set pct [expr {100.0 * $worst / $supply}]
  set status [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set failed 1
  }
  set text [format "%s %s drop %.2f mV, %.3f %% of %.2f V (limit %.1f %%), worst at %s" \
    $status $net_name [expr {$worst * 1e3}] $pct $supply $limit_pct $where]
  append text [format "\n     %s worst slice load %.2f mV, %.3f %%, %s" \
    $net_name [expr {$worst_load * 1e3}] [expr {100.0 * $worst_load / $supply}] $where_load]
  puts $text
  lappend lines $text
}

# The verdict file is written last, so a run that stops early leaves none.
set verdict [open $out_dir/ir_top.txt w]
puts $verdict [join $lines \n]
close $verdict
exit $failed

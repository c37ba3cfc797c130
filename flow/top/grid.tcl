set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE SUPPLY PINS
# The slice's M6 straps are its supply pins. Their pattern is read from the
# abstract, so the top follows any change of the slice grid.
proc strap_centres {master net base} {
  set centres {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend centres [expr {$base + ([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer $centres]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdt_slice"} {
    set slice $inst
    break
  }
}
set slice_master [$slice getMaster]
set slice_bottom [[$slice getBBox] yMin]
set vdd [strap_centres $slice_master VDD $slice_bottom]
set vss [strap_centres $slice_master VSS $slice_bottom]
set box [lindex [[lindex [[$slice_master findMTerm VDD] getMPins] 0] getGeometry] 0]
set m6_width [expr {[$box yMax] - [$box yMin]}]
set m6_pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
set vss_shift [expr {([lindex $vss 0] - [lindex $vdd 0]) % $m6_pitch}]
set core_bottom [[$block getCoreArea] yMin]

# The straps come in pairs. The pair starts with the net whose partner is the
# nearer one, and the M8 straps run in the gaps between the pairs.
if {2 * $vss_shift > $m6_pitch} {
  set first_net GROUND
  set first_centre [lindex $vss 0]
  set pair_shift [expr {$m6_pitch - $vss_shift}]
} else {
  set first_net POWER
  set first_centre [lindex $vdd 0]
  set pair_shift $vss_shift
}
set m6_offset [expr {($first_centre - $core_bottom) % $m6_pitch}]
set gap_centre [expr {$m6_offset + ($pair_shift + $m6_pitch) / 2}]

# An M8 strap in a gap needs 1 um of wide-metal spacing to the other net's M8
# landing pads on either side, or pdngen drops those stacks.
set gap [ord::dbu_to_microns [expr {$m6_pitch - $pair_shift - $m6_width}]]
if {$gap < $UPPER_STRAP_WIDTH + 2.2} {
  error "slice M6 straps leave a gap of $gap um, too narrow for an M8 strap"
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35

# M6 repeats the slices' straps in the spine and margins. The band's M6
# blockage keeps them out of the band.
add_pdn_stripe -grid core -layer M6 -starts_with $first_net \
  -width [ord::dbu_to_microns $m6_width] \
  -spacing [ord::dbu_to_microns [expr {$pair_shift - $m6_width}]] \
  -pitch [ord::dbu_to_microns $m6_pitch] \
  -offset [ord::dbu_to_microns $m6_offset]

# Each M8 strap runs in the middle of a gap, so the M9 stacks down to M6 never
# pass through an M8 strap of the other net.
set upper_pitch [ord::dbu_to_microns [expr {2 * $m6_pitch}]]
add_pdn_stripe -grid core -layer M8 -width $UPPER_STRAP_WIDTH \
  -spacing [expr {$upper_pitch / 2 - $UPPER_STRAP_WIDTH}] \
  -pitch $upper_pitch -offset [ord::dbu_to_microns $gap_centre] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $UPPER_STRAP_WIDTH \
  -spacing [expr {$upper_pitch / 2 - $UPPER_STRAP_WIDTH}] \
  -pitch $upper_pitch -offset 2.0 -extend_to_boundary

# The cut pitches keep the V6, V7 and V8 arrays at the spacing that the rule
# deck wants, which is wider than the technology LEF's. Two columns 0.34 um
# apart keep the stack's M7 landing within M7's largest width of 0.64 um (deck
# rule M7.W.2), where the full M9 strap width gave 1.39 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE CONNECTIONS
define_pdn_grid -name slices -macro -cells rdt_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# FEED POINTS
# The chip's upper grid feeds the block at one point of each net every 50 um
# along each M9 strap. These points are the sources of the IR run.
set feed_pitch 50.0
set strap_width [ord::microns_to_dbu $UPPER_STRAP_WIDTH]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9" || [$sbox getDX] != $strap_width} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      set length [ord::dbu_to_microns [$sbox getDY]]
      set count [expr {int($length / $feed_pitch) + 1}]
      set first [expr {[ord::dbu_to_microns [$sbox yMin]] + ($length - ($count - 1) * $feed_pitch) / 2}]
      for {set i 0} {$i < $count} {incr i} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$first + $i * $feed_pitch}]]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# SAVE
write_db $::env(RESULTS_DIR)/plaster_rdt.odb
write_def $::env(RESULTS_DIR)/plaster_rdt.def

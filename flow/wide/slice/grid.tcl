set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
source $flow_dir/common/kit.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# TAPS
lassign $MACRO_PLACE_HALO halo_x halo_y
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $halo_x -halo_width_y $halo_y

# GRID NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
# The M6 straps are the slice's supply pins, and the top's IR run draws the
# slice's current at the middle of each, so they carry it sideways to the top's
# stacks. 0.608 um is 19 times M6's 32 nm minimum width, the widest odd
# multiple under the 0.64 um limit (deck rules M6.W.2 and M6.W.3).
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.096 -pitch 5.4 -offset 1.19
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's V5 cuts stand 34 nm apart, just over the deck's 33 nm, so M5 to M6 needs
# no cut pitch.
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128} -halo "$halo_x $halo_y"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# RESERVED BAND STRAPS
# pdngen has no strap region, so the band's extra M5 straps are a second pass with
# M5 blocked below the band. Its bitmap grid finds the first pass's vias in place
# and reports them as not inserted (PDN-0110).
set tech [[ord::get_db] getTech]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    set band [$obstruction getBBox]
  }
}
set keepout [odb::dbObstruction_create $block [$tech findLayer M5] \
  [$band xMin] 0 [$band xMax] [$band yMin]]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name band -voltage_domains CORE
add_pdn_stripe -grid band -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.05
add_pdn_stripe -grid band -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid band -layers {M2 M5}
define_pdn_grid -name band_sram -macro -cells fakeram_256x128 -halo "$halo_x $halo_y"
add_pdn_connect -grid band_sram -layers {M4 M5}
pdngen
odb::dbObstruction_destroy $keepout

# SRAM PIN EDGE
# Each SRAM's M4 supply stripes start 24 nm inside its signal pins' edge. Where a core M5 strap crosses that
# end, pdngen's M4 to M5 via puts M4 24 nm from the routed wire that lands on the pin beside it, under the
# deck's 40 nm M4 spacing (M4.S.2, found by the top's whole run in the slice's third SRAM column). The vias
# whose cut lies within SRAM_PIN_EDGE_CLEARANCE of the pin edge are taken out; each stripe keeps its
# other straps' vias.
set SRAM_PIN_EDGE_CLEARANCE 0.2
proc via_bottom_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($SRAM_PIN_EDGE_CLEARANCE * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set right [expr {[tcl::mathfunc::min {*}$pin_x] > $middle}]
  set left [expr {[tcl::mathfunc::max {*}$pin_x] < $middle}]
  if {$right == $left} {
    error "[$inst getName]: its signal pins are not all on one side"
  }
  if {$right} {
    lappend zones [list [expr {[$box xMax] - $clearance}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend zones [list [$box xMin] [$box yMin] [expr {[$box xMin] + $clearance}] [$box yMax]]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [via_bottom_layer $sbox] ne "M4"} continue
      set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "SRAM pin edge: removed $removed M4 to M5 vias within $SRAM_PIN_EDGE_CLEARANCE um of [llength $zones] SRAMs' pin edges"

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# SAVE
set results $::env(RESULTS_DIR)
write_db $results/rdt_slice.odb
write_def $results/rdt_slice.def
write_abstract_lef $results/rdt_slice.lef

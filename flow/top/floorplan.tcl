set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

# DESIGN
read_lef $::env(SLICE_LEF)
read_verilog $::env(SYNTH_NETLIST)
link_design plaster_rdt

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdt_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "expected four rdt_slice instances, found [llength $slices]"
}

# SCAN FLOPS
puts "scan flops: [swap_scan_flops scan_en]"

# OUTLINE
set slice_master [[ord::get_db] findMaster rdt_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
# The outer slices keep a strip free at the east and west edges, because their
# unused thru_outer inputs are tied there and need room to reach their pins.
set die_width [expr {4 * $slice_width + $SPINE_WIDTH + 4 * $SLICE_CHANNEL + 2 * $EAST_WEST_MARGIN}]
set die_height [expr {$slice_height + 2 * $NORTH_SOUTH_MARGIN}]

# The die width is rounded up to a common step of the site and the M5 tracks,
# and the spare goes to the spine region.
set site_step 0.432
set die_width [expr {ceil($die_width / $site_step) * $site_step}]

# One row height is left free at the north and south edges, so the rails stay inside the die.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICES
# place_macro moves each slice onto the track grid, by a few nanometres.
set pitch [expr {$slice_width + $SLICE_CHANNEL}]
set west $EAST_WEST_MARGIN
set east [expr {$die_width - $EAST_WEST_MARGIN - $slice_width}]
set x_west [list $west [expr {$west + $pitch}] [expr {$east - $pitch}] $east]
foreach name $slices x $x_west orientation $SLICE_ORIENTATIONS {
  place_macro -macro_name $name -location [list $x $NORTH_SOUTH_MARGIN] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# The row halo beside the slices is the channel itself, so the channels and the
# east and west strips hold no rows, and the spine's rows end where the spine
# region ends.
tapcell -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $SLICE_CHANNEL \
  -halo_width_y $ROW_HALO_Y

# RESERVED M6 BAND
set slice_box [[$block findInst [lindex $slices 0]] getBBox]
set band_bottom [expr {[$slice_box yMax] - ([$slice_box yMax] - [$slice_box yMin]) / 3}]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 0 $band_bottom [[$block getDieArea] xMax] [$slice_box yMax]
puts [format "reserved band: M6, x 0 to %.3f, y %.3f to %.3f" \
  $die_width [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns [$slice_box yMax]]]

# KEEP-OUTS OVER THE SLICES
# The slices route M2 to M6 themselves, so top wires stay off them below M7
# whatever their abstract shows. A strip along each edge is left open, where
# the slice pins (at most 0.43 um deep) are reached.
set reach [ord::microns_to_dbu $SLICE_PIN_REACH]
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $reach}] [expr {[$box yMin] + $reach}] \
      [expr {[$box xMax] - $reach}] [expr {[$box yMax] - $reach}]
  }
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc edge_range {x0 x1} {
  return [format "%.3f-%.3f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}

set channel [ord::microns_to_dbu $SLICE_CHANNEL]
set spine_west [expr {[[[$block findInst [lindex $slices 1]] getBBox] xMax] + $channel}]
set spine_east [expr {[[[$block findInst [lindex $slices 2]] getBBox] xMin] - $channel}]
set spine_range [edge_range $spine_west $spine_east]

set south_ports [port_names {clk rst_n scan_en hdr_* vrd_* scan_in[16] scan_in[17] scan_in[18] scan_in[19]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_range
set_io_pin_constraint -pin_names [port_names ack_*] -region top:$spine_range

foreach name $slices k {0 1 2 3} {
  set chain_ports {}
  for {set bit [expr {4 * $k}]} {$bit < 4 * $k + 4} {incr bit} {
    lappend chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  # Right below the slice's own scan pins, which lie either side of its clock pin in the middle of its south edge
  set box [[$block findInst $name] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set reach [ord::microns_to_dbu $SCAN_PIN_REACH]
  set_io_pin_constraint -pin_names $chain_ports -region bottom:[edge_range [expr {$middle - $reach}] [expr {$middle + $reach}]]
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks

# SAVE
report_design_area
write_db $::env(RESULTS_DIR)/plaster_rdt.odb
write_def $::env(RESULTS_DIR)/plaster_rdt.def

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design rdt_slice

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $TAP_CELL_NAME] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# NETLIST AREA
# Flops are counted at the size of their scan twins, which replace them below, and
# every port but the clock gets the buffer that placement adds.
set port_buffer [$db findMaster $PORT_BUFFER_CELL]
set port_count [expr {[llength [$block getBTerms]] - 1}]
set cell_area [expr {$port_count * [$port_buffer getWidth] * [$port_buffer getHeight] / double($dbu) / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# SRAM ROW
# The derivative's five SRAMs are all 84 um tall and stand in one row along the south edge: the four bitmap
# macros from the west, then the tag macro, whose pin edge faces the lookup and way select east of it.
set tags {}
set bitmaps {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend tags [$inst getName] }
    fakeram_256x128 { lappend bitmaps [$inst getName] }
  }
}
set bitmaps [lsort -dictionary $bitmaps]
if {[llength $tags] != 1 || [llength $bitmaps] != 4} {
  error "expected 1 tag and 4 bitmap SRAMs, found [llength $tags] and [llength $bitmaps]"
}
set tag_master [$db findMaster fakeram7_256x256]
set bitmap_master [$db findMaster fakeram_256x128]
set bitmap_width [expr {double([$bitmap_master getWidth]) / $dbu}]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set bitmap_height [expr {double([$bitmap_master getHeight]) / $dbu}]
lassign $MACRO_PLACE_HALO halo_x halo_y

# An SRAM may only start where a row boundary meets an M4 track, or its pins
# leave the track grid. With 0.27 um rows and a 0.048 um pitch that is every 2.16 um.
set m4_pitch [[$tech findLayer M4] getPitch]
set row_dbu [$site getHeight]
set a $row_dbu
set b $m4_pitch
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set macro_step [expr {double($row_dbu / $a * $m4_pitch) / $dbu}]
set column_height [expr {max($tag_height, $bitmap_height)}]

# CORE SIZE
# The core must be tall enough for the SRAM column and, above it, one strip of
# own-interface pins, whose partners on the west edge cross above the columns.
set own_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(req|res|ack)_} [$bterm getName]]} {
    lappend own_pins [$bterm getName]
  }
}
set pin_strip [expr {[llength $own_pins] * $IO_PIN_PITCH + 2 * $halo_y}]
set min_height [expr {$column_height + $halo_y + $pin_strip}]

# Taps are estimated from the row count: the checkerboard, two end caps per row
# and about six more where a row is cut by the SRAM columns.
set tap_master [$db findMaster $TAP_CELL_NAME]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($CORE_UTILIZATION / 100.0)}]
  set core_height [expr {max(sqrt($core_area), $min_height)}]
  set core_width [expr {$core_area / $core_height}]
  set rows [expr {$core_height / $row_height}]
  set column_rows [expr {$column_height / $row_height}]
  set tap_count [expr {$rows * ($core_width / $TAPCELL_DISTANCE / 2 + 2) + $column_rows * 6}]
}
puts [format "core for %s%% utilization: %.3f x %.3f um" $CORE_UTILIZATION $core_width $core_height]

# The top places the slice by its outline, so a fixed core size takes the place of the estimate.
if {[llength $CORE_SIZE]} {
  lassign $CORE_SIZE core_width core_height
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set aspect [expr {$core_height / $core_width}]
lassign $CORE_ASPECT_LIMITS aspect_min aspect_max
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error "core aspect $aspect outside $CORE_ASPECT_LIMITS"
}

set core_left $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $CORE_MARGIN}]
set die_height [expr {$core_top + $CORE_MARGIN}]
puts [format "cells %.1f um2, SRAMs %.1f um2, taps about %.0f" $cell_area $macro_area $tap_count]
puts [format "core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um" \
  $core_width $core_height $aspect $die_width $die_height]

# FLOORPLAN
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top" \
  -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# RESERVED BAND
# The north third of the outline belongs to the NIC's own M6 wiring.
set band_bottom [expr {round($die_height * $dbu * 2 / 3)}]
odb::dbObstruction_create $block [$tech findLayer M6] \
  0 $band_bottom [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]

# SRAM PLACEMENT
# The five macros stand in one row under the north edge, so that the reserved band, which has no M6 supply, holds
# SRAMs instead of logic. Mirrored, each has its pins on the east and its read data at the south end, facing the
# logic below. The bitmap macros stand MACRO_CHANNEL apart (between halos), the tag macro follows at the same
# spacing, and the core east of it takes the lookup beside the tag macro's pin edge and the spine side.
set pitch [expr {ceil(($bitmap_width + 2 * $halo_x + $MACRO_CHANNEL) / $site_width) * $site_width}]
set channel [expr {$pitch - $bitmap_width - 2 * $halo_x}]
if {$channel < $MACRO_CHANNEL_MIN} {
  error "channel of $channel um between SRAMs is below $MACRO_CHANNEL_MIN um"
}
set row_y [expr {$core_bottom + floor(($core_height - $column_height) / $macro_step) * $macro_step}]
foreach bitmap $bitmaps column {0 1 2 3} {
  place_macro -macro_name $bitmap -location "[expr {$core_left + $column * $pitch}] $row_y" -orientation MY
}
set tag_x [expr {$core_left + 4 * $pitch}]
place_macro -macro_name [lindex $tags 0] -location "$tag_x $row_y" -orientation MY

# place_macro moves a macro until its pins meet the M4 tracks. It must stay where it was put, on a row boundary.
foreach name [list {*}$bitmaps {*}$tags] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {$y != [ord::microns_to_dbu $row_y] || ($y - [ord::microns_to_dbu $core_bottom]) % $row_dbu} {
    error "$name stands at y [expr {double($y) / $dbu}] um, not at $row_y um on a row boundary"
  }
}
set east_room [expr {$core_right - $tag_x - $tag_width - $halo_x}]
puts [format "SRAM row at y %.3f um: pitch %.3f um, channels %.3f um, %.3f um of core east of the tag macro" \
  $row_y $pitch $channel $east_room]
if {$east_room < $TAG_EAST_MIN} {
  error "only $east_room um of core east of the tag macro, below $TAG_EAST_MIN um"
}

# NO CELLS IN THE BAND
# The band has no M6 supply, so its cells draw their current down M5 from below it. Placed there, the lookup beside
# the tag macro dropped 2.3% in the slice's first whole sign-off run, and with the lookup kept out, the SRAM clock
# buffers and address registers in the channel next to it dropped 2.1%. Cells stay out of the band; the SRAMs'
# read data pins lie below it, and their other pins in it are reached by wires. The blockage is soft, since the taps
# and end caps stand there.
set band_bottom_um [expr {double($band_bottom) / $dbu}]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $core_left] $band_bottom \
  [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $core_top]]
$blockage setSoft
puts [format "placement blockage over the band above y %.3f um" $band_bottom_um]

# EAST AND WEST PINS
# Own pins run north to south (acknowledgment, result, request) in the strip under
# the SRAM row. Each thru_outer_ pin takes exactly the height and layer of its
# partner, so the wire between neighbouring slices is straight in either orientation.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set ordered {}
foreach group {ack res req} {
  lappend ordered {*}[lsort -dictionary [lsearch -all -inline $own_pins ${group}_*]]
}
set pin_step [expr {round($IO_PIN_PITCH * $dbu / $track_step) * $track_step}]
set strip_top [ord::microns_to_dbu [expr {$row_y - 2 * $halo_y}]]
set y [expr {$track_origin + ($strip_top - $track_origin) / $track_step * $track_step}]
foreach name $ordered {
  set y_um [expr {double($y) / $dbu}]
  place_pin -pin_name $name -layer M4 -location "$die_width $y_um" \
    -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name thru_outer_$name -layer M4 -location "0 $y_um" \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_step}]
}
set strip_bottom [expr {double($y) / $dbu}]
foreach name $ordered {
  set own [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set outer [[lindex [[$block findBTerm thru_outer_$name] getBPins] 0] getBBox]
  if {[$own yMin] != [$outer yMin]} {
    error "thru_outer_$name is not level with $name"
  }
}
if {$strip_bottom < $core_bottom + 4 * $halo_y} {
  error "own-interface pins reach down to $strip_bottom um, below the room for the spine-side pins"
}

# The spine-side copies spread over the east edge below the strip, in the same order.
set low [ord::microns_to_dbu [expr {$core_bottom + $halo_y}]]
set high [ord::microns_to_dbu [expr {$strip_bottom - $halo_y}]]
set spread [expr {($high - $low) / [llength $ordered] / $track_step * $track_step}]
set y [expr {$track_origin + ($high - $track_origin) / $track_step * $track_step}]
foreach name $ordered {
  place_pin -pin_name thru_spine_$name -layer M4 -location "$die_width [expr {double($y) / $dbu}]" \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y - $spread}]
}

# SOUTH PINS
# Clock in the middle, reset and scan inputs to its west, the rest to its east, on
# M3.
set middle [expr {$die_width / 2}]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set south_west [list rst_n {*}[lsort -dictionary -decreasing [lsearch -all -inline $port_names scan_in*]]]
set south_east [list scan_en {*}[lsort -dictionary [lsearch -all -inline $port_names scan_out*]]]
place_pin -pin_name clk -layer M3 -location "$middle 0" -pin_size {0.018 0.192} -force_to_die_boundary
foreach west $south_west east $south_east step {1 2 3 4 5} {
  set offset [expr {$step * 0.504}]
  place_pin -pin_name $west -layer M3 -location "[expr {$middle - $offset}] 0" \
    -pin_size {0.018 0.192} -force_to_die_boundary
  place_pin -pin_name $east -layer M3 -location "[expr {$middle + $offset}] 0" \
    -pin_size {0.018 0.192} -force_to_die_boundary
}

# SCAN FLOPS
puts "scan flops: [swap_scan_flops scan_en]"

# SAVE
set results $::env(RESULTS_DIR)
write_db $results/rdt_slice.odb
write_def $results/rdt_slice.def

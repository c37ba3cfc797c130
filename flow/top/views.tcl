set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(VIEW_CORNER)
set kit_corners $corner
source $flow_dir/common/kit.tcl
source $flow_dir/common/timing.tcl
read_db $::env(INPUT_DB)
read_liberty [file join $::env(SLICE_VIEWS) rdt_slice_$corner.lib]

# CONSTRAINTS
# The top SDC sources its port drivers unconditionally, so the view reads a copy without that line. No arc of
# the view then carries the delay of a cell that the chip supplies itself, the clock port's driver above all.
set results $::env(RESULTS_DIR)
set handle [open $::env(SDC_FILE)]
set sdc_text [read $handle]
close $handle
if {[regsub -all -line {^\s*source\s+\S*drivers\.sdc\s*$} $sdc_text {} sdc_text] != 1} {
  error "$::env(SDC_FILE) does not source its drivers in exactly one line"
}
if {[string match *set_driving_cell* $sdc_text]} {
  error "$::env(SDC_FILE) sets a driving cell of its own"
}
set view_sdc $results/plaster_rdt_$corner.view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $sdc_text
close $handle
read_constraints_on_tree $view_sdc [list read_spef $::env(SPEF_FILE)]

# TIMING VIEW
write_timing_model -library_name plaster_rdt_$corner -cell_name plaster_rdt $results/plaster_rdt_$corner.lib

# MINIMUM PERIOD
# The model's minimum period covers only the top's own registers, since the slices' views hold no paths between
# their registers. The slice view's minimum period is the larger one, so the top's is raised to it.
proc minimum_period {text} {
  if {![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no minimum_period arc found"
  }
  return $value
}
set file [open [file join $::env(SLICE_VIEWS) rdt_slice_$corner.lib]]
set slice_period [minimum_period [read $file]]
close $file
set file [open $results/plaster_rdt_$corner.lib]
set model [read $file]
close $file
set top_period [minimum_period $model]
if {$slice_period > $top_period} {
  set start [string first "timing_type : minimum_period;" $model]
  set end [string first "timing()" $model $start]
  set arc [string range $model $start [expr {$end - 1}]]
  regsub -all {values\("[0-9.]+"\)} $arc "values(\"$slice_period\")" arc
  set model [string replace $model $start [expr {$end - 1}] $arc]
  set file [open $results/plaster_rdt_$corner.lib w]
  puts -nonewline $file $model
  close $file
}
puts "minimum period $corner: top registers $top_period ps, slice $slice_period ps, view [expr {max($slice_period, $top_period)}] ps"

# ABSTRACT
# Every layer in use becomes one obstruction over the whole block, except the reserved band on M6, which the
# chip routes its own traffic through. The band is the floorplan's M6 obstruction across the full die width,
# and the abstract's M6 rectangle is cut into the parts below and above it.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend band [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
  }
  if {[llength $band] != 2} {
    error "expected one M6 obstruction across the die for the reserved band, found [expr {[llength $band] / 2}]"
  }
  lassign $band band_bottom band_top

  set lef $results/plaster_rdt.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set lef_text [read $handle]
  close $handle
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set pattern {(LAYER M6 ;\s*\n)(\s*)RECT\s+0 0 (\S+) (\S+) ;}
  if {![regexp $pattern $lef_text -> layer_line indent lef_width lef_height]
      || $lef_width != $width || $lef_height != $height} {
    error "$lef has no M6 obstruction over the whole die"
  }
  set rects "${indent}RECT  0 0 $width $band_bottom ;\n"
  if {$band_top < $height} {
    append rects "${indent}RECT  0 $band_top $width $height ;\n"
  }
  regsub $pattern $lef_text "\\1[string trimright $rects \n]" lef_text
  set handle [open $lef w]
  puts -nonewline $handle $lef_text
  close $handle
  puts [format "abstract: M6 open from y %.3f to %.3f" $band_bottom $band_top]
}

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
set corner $::env(VIEW_CORNER)
set kit_corners $corner
source $flow_dir/common/kit.tcl
source $flow_dir/common/timing.tcl
read_db $::env(INPUT_DB)

# CONSTRAINTS
# With timing_view set, the SDC leaves out the port drivers, so that no arc of the view carries the delay of a
# cell that the top level supplies itself.
set ::timing_view 1
set results $::env(RESULTS_DIR)
read_constraints_on_tree $::env(SDC_FILE) [list read_spef $::env(SPEF_FILE)]

# TIMING VIEW
write_timing_model -library_name rdt_slice_$corner -cell_name rdt_slice $results/rdt_slice_$corner.lib

# REGISTER INSERTION
# The top balances its spine against the slices' registers. The view's min_clock_tree_path is now a clock gate
# fed high in the tree, so the registers' mean arrival after the clock pin is written beside the view.
set insertion [open $results/rdt_slice_$corner.insertion w]
puts $insertion [format "%.2f" [mean_clock_arrival clk]]
close $insertion

# ABSTRACT
# Every layer in use becomes one obstruction over the whole slice, so that the top level never threads its
# wires through the gaps between the slice's own.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/rdt_slice.lef
}

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN SHIFT
# Shift mode holds scan_en high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT LOADS AND DRIVERS
set_load 10 [all_outputs]

# Timing views are written with ::timing_view set, so that the clock port's driver is not counted into every arc of the view.
if {![info exists ::timing_view]} {
    source constraints/rdt_slice.drivers.sdc
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_input_delay {*}$outside -max 4000 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 4000 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# CLOCK
create_clock -name clk -period 832 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Hold scan_en low in function instead of timing it. It changes only between shift and capture, with idle tester cycles
# around the change, and its tree to every scan flop can't meet a port budget at 1 GHz.
set_case_analysis 0 [get_ports scan_en]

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
source constraints/plaster_rdt.drivers.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HEADER INTERFACE
set header_inputs [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -max 450 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 500 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# VERDICT INTERFACE
set verdict_outputs [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$outside -max 500 $verdict_outputs
set_output_delay {*}$outside -min 0 $verdict_outputs

# ACKNOWLEDGMENT INTERFACE
set ack_outputs [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$outside -max 550 $ack_outputs
set_output_delay {*}$outside -min 0 $ack_outputs
set_input_delay {*}$outside -max 550 [get_ports ack_ready]
set_input_delay {*}$outside -min 0 [get_ports ack_ready]

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

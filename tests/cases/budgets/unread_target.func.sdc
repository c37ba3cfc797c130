# expect unread port set \[get_pins
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 550 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 550 [get_pins u_out/Q]
set_output_delay {*}$outside -min 0 [all_outputs]

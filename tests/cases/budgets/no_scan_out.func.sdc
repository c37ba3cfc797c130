# expect slice pin scan_out\[0\] has no -max output delay
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 550 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 590 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min -15 [get_ports {res_valid res_data[*]}]

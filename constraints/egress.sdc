set core_edge [at_mean_arrival clk]

set_output_delay {*}$core_edge -max 3.6 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {out_valid out_last out_data[*]}]
set_input_delay {*}$core_edge -max 3.6 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]

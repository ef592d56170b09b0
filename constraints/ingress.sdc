set core_edge [at_mean_arrival clk]

set_input_delay {*}$core_edge -max 3.2 [get_ports {in_valid in_first in_last in_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {in_valid in_first in_last in_data[*]}]
set_output_delay {*}$core_edge -max 3.2 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_ready]

set test_edge [at_mean_arrival tck]

# tms and tdi are launched on the falling edge of tck upstream, so their budget counts from that edge
set_input_delay {*}$test_edge -clock_fall -max 18.0 [get_ports {tms tdi}]
set_input_delay {*}$test_edge -clock_fall -min 0.0 [get_ports {tms tdi}]

# tdo is launched on the falling edge and captured on the next rising edge downstream
set_output_delay {*}$test_edge -max 18.0 [get_ports tdo]
set_output_delay {*}$test_edge -min 0.0 [get_ports tdo]

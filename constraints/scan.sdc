if {$timing_mode eq "shift"} {
  set shift_edge [at_mean_arrival clk]

  set_input_delay {*}$shift_edge -max 18.0 [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$shift_edge -min 0.0 [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}$shift_edge -max 18.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$shift_edge -min 0.0 [get_ports {scan_out[*]}]
}

if {$timing_mode ne "shift"} {
  # outside shift the chain inputs are held low like scan_en, so no scan path carries data
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

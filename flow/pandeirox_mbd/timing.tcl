# Hold into the SRAMs needs more than the sign-off uncertainty alone.
set hold_margin 0.1

# registers whose clock arrival is reported at each stage
set port_inputs {in_valid in_last in_data[*] out_ready}
set port_outputs {in_ready out_valid out_last out_data[*]}
set bank_register_patterns {u_engine.u_banks.g_bank*.read_data*}

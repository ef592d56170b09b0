# modes repaired together once the tree stands
set timing_modes {func shift capture bist tap}

# In capture the read-data registers get no clock, and with every mode in one session a port budget can
# count from one of them. Port paths are the same as in func, so capture leaves them to func.
set modes_without_port_paths {capture}

# Hold is repaired on extracted wires, which sign-off reads about 0.02 ns better at the fast corner, so a
# small margin serves. Hold into the SRAMs needs more.
set hold_margin 0.03
set macro_hold_margin 0.1

# Shift loads are repaired with room to spare, because extraction reads them above the estimate.
set cap_margin 10

# registers whose clock arrival is reported at each stage
set port_inputs {in_valid in_first in_last in_data[*] out_ready}
set port_outputs {in_ready out_valid out_last out_data[*]}
set bank_register_patterns {u_engine.u_banks.g_bank*.read_data*}

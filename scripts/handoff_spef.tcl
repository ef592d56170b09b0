source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

read_physical
read_layout

# The kit's min and max rule sets, made by open tools, are far from its reference set in capacitance,
# so only the reference set is used, and this one nominal extraction serves every corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file

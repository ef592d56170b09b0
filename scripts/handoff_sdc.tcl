source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)

# both flow corners, so that each port budget's reference register is the one the flow chose
read_libraries
read_layout
read_spef $spef_file

# Port budgets count from the mean clock arrival, so the tree must count as built before the
# constraints are read.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]

file mkdir [file dirname [sdc_view $mode]]
write_sdc -digits 4 [sdc_view $mode]

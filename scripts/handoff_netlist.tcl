source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

read_physical
read_layout

write_verilog -remove_cells $physical_cells $netlist_file
write_verilog $physical_netlist_file

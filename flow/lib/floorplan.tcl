source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $top
read_constraints

source [block_file floorplan]

write_stage 1_floorplan
report_design_area

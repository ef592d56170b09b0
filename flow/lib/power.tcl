source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

source [block_file power]

check_power_grid -net $power_net
check_power_grid -net $ground_net
write_stage 2_power

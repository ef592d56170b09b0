source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan

# global placement at the target period
set_thread_count 4
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
global_placement -timing_driven -density $place_density

# Legalize before stitching: cells that global placement leaves in the bank gaps move
# far when legalized, across the zone borders that decide the lockup latches.
detailed_placement

# scan chains by location
source [file join [file dirname [info script]] stitch.tcl]

# port buffers, kept through later repairs
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer
buffer_held_ports $port_buffer

# electrical repair and legalization
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $pnr_dir/reports
report_design_area > $reports/4_place_area.txt
report_worst_slack -max > $reports/4_place_slack.txt
report_tns >> $reports/4_place_slack.txt
report_worst_slack -min >> $reports/4_place_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/4_place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

write_stage 4_place

source [file join [file dirname [info script]] common.tcl]

read_stage 7_eco
source [block_file timing]
set_propagated_clock [all_clocks]
set reports $pnr_dir/reports

# Filler cells alone, because the kit's decap cells break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/8_final_antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_stage final

read_timing_modes
read_extraction final
report_mode_slack $reports/8_final_modes.txt
report_design_area > $reports/8_final_area.txt
report_worst_slack -max > $reports/8_final_slack.txt
report_tns >> $reports/8_final_slack.txt
report_worst_slack -min >> $reports/8_final_slack.txt
report_tns -min >> $reports/8_final_slack.txt
report_clock_skew > $reports/8_final_skew.txt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $reports/8_final_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/8_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.txt
report_clock_groups $reports/8_final_clock_groups.txt
report_macro_leads $reports/8_final_macro_clock.txt

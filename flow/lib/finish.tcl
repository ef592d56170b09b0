source [file join [file dirname [info script]] common.tcl]

read_stage 7_eco
set_propagated_clock [all_clocks]

filler_placement $filler_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -max > $pnr_dir/reports/8_final_slack.txt
report_worst_slack -min >> $pnr_dir/reports/8_final_slack.txt

write_stage final

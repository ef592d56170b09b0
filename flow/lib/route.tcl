source [file join [file dirname [info script]] common.tcl]

read_stage 5_cts
source [block_file timing]
source [block_file route]
read_timing_modes
set reports $pnr_dir/reports

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/6_global_slack.txt
report_tns >> $reports/6_global_slack.txt
report_worst_slack -min >> $reports/6_global_slack.txt

# antennas, loads and setup on global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max >> $reports/6_global_slack.txt
report_tns >> $reports/6_global_slack.txt
report_worst_slack -min >> $reports/6_global_slack.txt
report_mode_slack $reports/6_global_modes.txt

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer $lowest_signal_layer \
  -top_routing_layer $highest_signal_layer

# Hold is repaired on extracted wires, because global routes overstate the clock skew and with it the
# hold misses about fourfold. The new cells are then routed into the finished wiring.
read_extraction 6_route_hold
report_mode_slack $reports/6_route_modes_before_hold.txt
global_route -start_incremental
repair_hold $hold_margin $macro_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer $lowest_signal_layer \
  -top_routing_layer $highest_signal_layer
check_antennas -report_file $reports/6_route_antenna.rpt

write_stage 6_route

# reports on extracted wires
read_extraction 6_route
report_design_area > $reports/6_route_area.txt
report_worst_slack -max > $reports/6_route_slack.txt
report_tns >> $reports/6_route_slack.txt
report_worst_slack -min >> $reports/6_route_slack.txt
report_tns -min >> $reports/6_route_slack.txt
report_clock_skew > $reports/6_route_skew.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/6_route_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/6_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.txt
report_mode_slack $reports/6_route_modes.txt
report_clock_groups $reports/6_route_clock_groups.txt
report_macro_leads $reports/6_route_macro_clock.txt

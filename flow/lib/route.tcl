source [file join [file dirname [info script]] common.tcl]

read_stage 5_cts
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $pnr_dir/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
global_route

# detailed route
detailed_route -output_drc $pnr_dir/reports/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest_signal_layer
check_antennas -report_file $pnr_dir/reports/6_route_antenna.rpt

write_stage 6_route

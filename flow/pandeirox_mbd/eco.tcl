source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

read_stage 6_route
source [block_file timing]
read_timing_modes

# timing round on the routed database, in every mode
read_extraction 7_eco_start
global_route -start_incremental
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $pnr_dir/reports/7_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest_signal_layer

write_stage 7_eco

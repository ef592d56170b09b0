source [file join [file dirname [info script]] common.tcl]

read_stage 4_place
source [block_file clock]

# tree
set_routing_layers -clock $clock_layers
foreach net $clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]

# timing repair behind the tree
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $pnr_dir/reports/5_cts_slack.txt
report_worst_slack -min >> $pnr_dir/reports/5_cts_slack.txt
report_clock_skew > $pnr_dir/reports/5_cts_skew.txt

write_stage 5_cts

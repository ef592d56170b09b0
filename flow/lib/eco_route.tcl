source [file join [file dirname [info script]] common.tcl]

read_stage 1_patch
source [block_file timing]
source [block_file route]
read_timing_modes
set block [ord::get_db_block]
set reports $pnr_dir/reports

# Nets whose pins changed lose their wires and are routed again with the new ones.
set handle [open $pnr_dir/touched_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "nets rerouted: $rerouted"

# loads of the new nets on global routes
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_route_electrical.txt

detailed_route -output_drc $reports/2_route_drc.rpt -bottom_routing_layer $lowest_signal_layer \
  -top_routing_layer $highest_signal_layer
check_antennas -report_file $reports/2_route_antenna.rpt

write_stage 2_route

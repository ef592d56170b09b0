source [file join [file dirname [info script]] common.tcl]

read_stage 2_route
source [block_file timing]
source [block_file route]
set_propagated_clock [all_clocks]
read_timing_modes
set block [ord::get_db_block]
set reports $pnr_dir/reports

# timing of the patched layout on extracted wires, every mode at both corners
read_extraction 2_route
report_mode_slack $reports/3_patch_modes.txt
set setup_miss 0
set hold_miss 0
foreach scene [sta::scenes] {
  set setup [scene_worst [$scene name] max]
  set hold [scene_worst [$scene name] min]
  if {$setup ne "" && $setup < 0} {
    set setup_miss 1
  }
  if {$hold ne "" && $hold < 0} {
    set hold_miss 1
  }
}

# A repair round only where a scene misses. Cells that were there before are neither resized nor
# moved, so the repair can only add buffers, and only those are placed. Fill is put back afterwards.
if {$setup_miss || $hold_miss} {
  puts "repair: setup miss $setup_miss, hold miss $hold_miss"
  remove_fillers
  set before [dict create]
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    if {![$inst isBlock] && [llength [$inst getITerms]] > 2} {
      lappend old_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $old_cells]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup
  }
  if {$hold_miss} {
    repair_hold $hold_margin $macro_hold_margin
  }
  unset_dont_touch [get_cells $old_cells]
  set repair_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr repair_cells
    }
  }
  puts "repair cells: $repair_cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/3_repair_drc.rpt -bottom_routing_layer $lowest_signal_layer \
    -top_routing_layer $highest_signal_layer
} else {
  puts "repair: none, every scene meets setup and hold"
}

# Filler cells alone, because the kit's decap cells break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/8_final_antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_stage final

read_extraction final
report_mode_slack $reports/8_final_modes.txt
report_design_area > $reports/8_final_area.txt
report_worst_slack -max > $reports/8_final_slack.txt
report_tns >> $reports/8_final_slack.txt
report_worst_slack -min >> $reports/8_final_slack.txt
report_tns -min >> $reports/8_final_slack.txt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $reports/8_final_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/8_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.txt

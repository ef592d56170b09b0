source [file join [file dirname [info script]] common.tcl]

read_stage 4_place
source [block_file timing]
source [block_file clock]

# tree
set_routing_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early macro clocks, ahead of the registers that capture the read data
set block [ord::get_db_block]
set tree_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] eq "CLOCK"} {
    lappend tree_buffers $inst
  }
}

# A macro clock must never come from behind a clock gate.
set gated {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set driven [[$load getInst] findITerm X]
      if {[$load isInputSignal] && $driven ne "NULL" && [$driven getNet] ne "NULL"} {
        dict set gated [[$load getInst] getName] 1
        lappend nets [$driven getNet]
      }
    }
  }
}
set free_buffers {}
foreach inst $tree_buffers {
  if {![dict exists $gated [$inst getName]]} {
    lappend free_buffers $inst
  }
}
puts "clock tree buffers: [llength $tree_buffers], behind gates: [dict size $gated]"

set used_nets {}
foreach {macro_name pins} $macro_clock_pins {
  set macro [$block findInst $macro_name]
  set earliest [earliest_capture $macro]
  lassign $earliest capture_arrival capture_pin

  # Latest tree net near the macro that still leads the capture registers and has room for a load. The
  # reach doubles until one is found, and where the tree is too deep even then the earliest net within the
  # first reach is taken.
  lassign [box_microns [[$macro findITerm [lindex $pins 0]] getBBox]] pin_x pin_y
  set target [expr {$capture_arrival - $macro_clock_lead - $macro_buffer_delay}]
  set best ""
  set earliest_near ""
  for {set reach $macro_clock_reach} {$best eq "" && $reach <= 4 * $macro_clock_reach} {set reach [expr {2 * $reach}]} {
    foreach buffer $free_buffers {
      lassign [box_microns [$buffer getBBox]] buffer_x buffer_y
      if {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) > $reach} {
        continue
      }
      set net [[$buffer findITerm X] getNet]
      if {[llength [$net getITerms]] > $clock_cluster_size || [dict exists $used_nets [$net getName]]} {
        continue
      }
      set arrival [late_arrival [pin_name [$buffer findITerm X]]]
      if {$arrival eq ""} {
        continue
      }
      if {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 0])} {
        set best [list $arrival $net [$buffer findITerm X]]
      }
      if {$reach == $macro_clock_reach && ($earliest_near eq "" || $arrival < [lindex $earliest_near 0])} {
        set earliest_near [list $arrival $net [$buffer findITerm X]]
      }
    }
  }
  if {$best eq ""} {
    set best $earliest_near
  }
  if {$best eq ""} {
    error "no clock net near $macro_name"
  }
  set source [lindex $best 1]
  dict set used_nets [$source getName] 1
  puts [format "%s: capture %s at %.3f ns, hung on %s at %.3f ns" $macro_name $capture_pin \
    $capture_arrival [$source getName] [lindex $best 0]]

  regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} $macro_name ""] _ stem
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$stem]
  lassign [[[lindex $best 2] getInst] getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_lead_$stem]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $source
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
}

# Trunk cells were fixed for the tree builder and are now legalized with the rest.
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# every mode again, with port budgets from the built tree
set ::clock_tree_built 1
read_timing_modes
estimate_parasitics -placement
report_mode_slack $pnr_dir/reports/5_cts_modes_before.txt

# Setup and loads are repaired in every mode at once. Hold waits for extracted wires, because estimates
# here overstate the clock skew and with it the hold misses.
repair_design -cap_margin $cap_margin
repair_timing -setup
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $pnr_dir/reports
report_design_area > $reports/5_cts_area.txt
report_worst_slack -max > $reports/5_cts_slack.txt
report_tns >> $reports/5_cts_slack.txt
report_worst_slack -min >> $reports/5_cts_slack.txt
report_tns -min >> $reports/5_cts_slack.txt
report_clock_skew > $reports/5_cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/5_cts_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/5_cts_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/5_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

report_mode_slack $reports/5_cts_modes.txt
report_clock_groups $reports/5_cts_clock_groups.txt

report_macro_leads $reports/5_cts_macro_clock.txt

write_stage 5_cts

set lib_dir [file dirname [file normalize [info script]]]
set block_name pandeirox_mbd
if {[info exists ::env(FLOW_BLOCK)] && $::env(FLOW_BLOCK) ne ""} {
  set block_name $::env(FLOW_BLOCK)
}
source [file join [file dirname $lib_dir] $block_name setup.tcl]
file mkdir $pnr_dir $pnr_dir/reports

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef $::sram_ref/lef/$macro.lef
  }

  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::corner_cell_lib($corner)
    foreach macro $::macros {
      read_liberty -corner $corner $::sram_ref/lib/${macro}_$::corner_macro_suffix($corner).lib
    }
  }
}

proc corner_libraries {corner} {
  set files [list $::corner_cell_lib($corner)]
  foreach macro $::macros {
    lappend files $::sram_ref/lib/${macro}_$::corner_macro_suffix($corner).lib
  }
  return $files
}

proc read_constraints {} {
  set ::env(SIGNOFF_MODE) $::timing_mode
  if {[file exists $::sdc_file]} {
    read_sdc $::sdc_file
  } else {
    puts "no constraints at $::sdc_file, timing is left open"
  }

  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layer $::signal_wire_layer
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
}

# Every mode of the constraints in one session, so that each repair sees them all. The main mode keeps the
# corner scenes, and each other mode gets a scene per corner.
proc read_timing_modes {} {
  # the constraints set timing_mode themselves, from SIGNOFF_MODE
  set main_mode $::timing_mode
  foreach mode $::timing_modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::sdc_file
    set_mode $mode
    set_propagated_clock [all_clocks]
    if {$mode ne $main_mode} {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
    if {$mode in $::modes_without_port_paths} {
      set_false_path -from [all_inputs -no_clocks]
      set_false_path -to [all_outputs]
    }
  }
  set ::timing_mode $main_mode
  set_mode $main_mode
  set ::env(SIGNOFF_MODE) $main_mode
}

proc scene_worst {scene delay} {
  with_output_to_variable text {report_checks -path_delay $delay -scene $scene -format end -group_path_count 1}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) +\((MET|VIOLATED)\)} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc report_mode_slack {file} {
  set channel [open $file w]
  puts $channel [format "%-16s %9s %9s" scene setup hold]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $channel [format "%-16s %9s %9s" $name [scene_worst $name max] [scene_worst $name min]]
  }
  close $channel
}

# The macro inputs get a wider hold margin than the rest. It goes on as hold uncertainty at the macro clock
# pins for the repair alone, so that one repair serves both.
proc repair_hold {margin macro_margin} {
  set clock_pins {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    lappend macros [$inst getName]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        lappend clock_pins [pin_name $pin]
      }
    }
  }
  with_output_to_variable text {report_checks -path_delay min -to [get_cells $macros] -digits 4}
  if {![regexp {([0-9.]+) +[-0-9.]+ +clock uncertainty} $text -> uncertainty]} {
    error "no hold check into the macros"
  }
  set macro_uncertainty [expr {$uncertainty + $macro_margin - $margin}]
  puts [format "hold margin %.3f ns, %.3f ns at %d macro clock pins" $margin $macro_margin [llength $clock_pins]]

  foreach mode $::timing_modes {
    set_mode $mode
    set_clock_uncertainty -hold $macro_uncertainty [get_pins $clock_pins]
  }
  set_mode $::timing_mode
  repair_timing -hold -hold_margin $margin
  foreach mode $::timing_modes {
    set_mode $mode
    unset_clock_uncertainty -hold [get_pins $clock_pins]
  }
  set_mode $::timing_mode
}

# buffer_ports leaves out ports that case analysis holds, so those get their buffer here
proc buffer_held_ports {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [[$bterm getNet] getITerms]
    if {[llength $pins] == 1 && [string match $::buffer_pattern [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
    incr count
  }
  puts "ports buffered by hand: $count"
}

proc make_block_tracks {} {
  foreach layer $::track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
  }
  foreach {layer offset pitch} $::top_tracks {
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::pnr_dir/$name.odb
  # Port budgets count from the mean clock arrival once the tree stands.
  set ::clock_tree_built [expr {$name ni {1_floorplan 2_power 3_scan 4_place}}]
  read_constraints
}

proc write_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  if {[llength [all_clocks]] > 0} {
    write_sdc $::pnr_dir/$name.sdc
  }
}

proc block_file {name} {
  return [file join $::block_dir $name.tcl]
}

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc scan_candidates {} {
  set clocked {}
  if {[llength [get_clocks -quiet $::scan_clock]] > 0} {
    foreach register [all_registers -clock [get_clocks $::scan_clock] -cells] {
      dict set clocked [[sta::sta_to_db_inst $register] getName] 1
    }
  } else {
    puts "no clock $::scan_clock defined, every flop with a scan twin is taken"
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::scan_twin [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict size $clocked] > 0 && ![dict exists $clocked $name]} {
      continue
    }
    set keep 0
    foreach pattern $::scan_keep_plain {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {!$keep} {
      lappend candidates $inst
    }
  }
  return $candidates
}

proc late_arrival {pin_name {corner slow} {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin_name]}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return ""
  }
  return $late
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc register_clock_pins {pins} {
  set names {}
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      dict set names [pin_name $clock_pin] 1
    }
  }
  return [dict keys $names]
}

# insertion delay and spread of a group of register clock pins at each corner
proc report_clock_spread {channel title clock_pins} {
  foreach corner $::corners {
    set arrivals {}
    foreach name $clock_pins {
      set arrival [late_arrival $name $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-22s %-5s %5d registers  latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $title $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

proc report_clock_groups {file} {
  set channel [open $file w]
  set inputs [get_fanout -from [get_ports $::port_inputs] -endpoints_only -levels 30]
  set outputs [get_fanin -to [get_ports $::port_outputs] -startpoints_only -levels 30]
  report_clock_spread $channel "input port registers" [register_clock_pins $inputs]
  report_clock_spread $channel "output port registers" [register_clock_pins $outputs]
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::bank_register_patterns {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend banks [$inst getName]/CLK
      }
    }
  }
  report_clock_spread $channel "bank read registers" $banks
  report_clock_spread $channel "all clk registers" [register_clock_pins [all_registers -clock [get_clocks clk] -clock_pins]]
  close $channel
}

# earliest register clock pin that captures a macro's outputs, with its arrival at the slow corner
proc earliest_capture {macro} {
  set earliest ""
  foreach data_pin [$macro getITerms] {
    if {![$data_pin isOutputSignal] || [$data_pin getNet] eq "NULL"} {
      continue
    }
    foreach clock_pin [register_clock_pins [get_fanout -from [get_pins [pin_name $data_pin]] -endpoints_only -levels 4]] {
      set arrival [late_arrival $clock_pin]
      if {$arrival ne "" && ($earliest eq "" || $arrival < [lindex $earliest 0])} {
        set earliest [list $arrival $clock_pin]
      }
    }
  }
  return $earliest
}

proc report_macro_leads {file} {
  set channel [open $file w]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![$macro isBlock] || [[$macro findITerm A_CLK] getNet] eq "NULL"} {
      continue
    }
    set capture_pin [lindex [earliest_capture $macro] 1]
    foreach corner $::corners {
      set macro_arrival [late_arrival [$macro getName]/A_CLK $corner]
      set capture_arrival [late_arrival $capture_pin $corner]
      puts $channel [format "%-5s %-32s macro clock %.3f ns, capture %.3f ns, lead %.3f ns (%s)" $corner [$macro getName] \
        $macro_arrival $capture_arrival [expr {$capture_arrival - $macro_arrival}] $capture_pin]
    }
  }
  close $channel
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::pnr_dir/$name.spef
  read_spef $::pnr_dir/$name.spef
}

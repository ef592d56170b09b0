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

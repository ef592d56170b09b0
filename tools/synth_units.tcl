set root [file dirname [file dirname [file normalize [info script]]]]

set lanes 4
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  set lanes $::env(LANES)
}
set units_dir $root/build/synth/units
if {[info exists ::env(SYNTH_UNITS_DIR)] && $::env(SYNTH_UNITS_DIR) ne ""} {
  set units_dir [file normalize $::env(SYNTH_UNITS_DIR)]
}
file mkdir $units_dir

set_thread_count 4

# libraries, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $sram_names {
  read_liberty $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach name $sram_names {
  read_lef $kit/sg13g2_sram/lef/$name.lef
}

# same cell set and register rules as the flat synthesis
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit modules stay as hierarchy. Test control is left flat, because the constraints set the mode
# bits on its synchronizer pins by their flat names, so its cells are counted with the top level.
set unit_modules {
  tap_controller bist_controller bist_collar ingress spectrum_store search_control grid_loader
  grid_engine pass_sequencer bank_array read_crossbar butterfly_lane write_crossbar peak_unit egress
}
set_keep_hierarchy $unit_modules

# sources, in the order of design.json
set design [open $root/design.json]
set design_text [read $design]
close $design
regexp {"files":\s*\[([^\]]*)\]} $design_text -> file_list
set sources [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] {string cat $root/ $name}]
read_rtl -top pandeirox_mbd -parameter LANES=$lanes -ignore_assertions $sources

set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $root/constraints/pandeirox_mbd.sdc

synthesize -effort high

write_netlist $units_dir/pandeirox_mbd.v
report_cell_usage > $units_dir/cell_usage.txt
report_results > $units_dir/results.txt

# cells by unit, from the instance path of every cell; the first pattern that matches counts
set unit_paths [list \
  tap {u_tap/*} \
  bist_controller {u_bist/*} \
  bist_collars {u_store/*.u_collar/* u_engine/u_banks/*.u_collar/*} \
  ingress {u_ingress/*} \
  spectrum_store {u_store/*} \
  search_control {u_search_control/*} \
  grid_loader {u_loader/*} \
  pass_sequencer {u_engine/u_sequencer/*} \
  bank_array {u_engine/u_banks/*} \
  read_crossbar {u_engine/u_read_crossbar/*} \
  write_crossbar {u_engine/u_write_crossbar/*}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend unit_paths lane_$lane [list "u_engine/g_lane\\\[$lane\\\].u_lane/*"]
}
lappend unit_paths grid_engine_other {u_engine/*} peak_unit {u_peak/*} egress {u_egress/*}

set units [concat [dict keys $unit_paths] top_and_test_control]
foreach unit $units {
  foreach kind {cells buffers registers macros area} {
    set tally($unit,$kind) 0
  }
}

foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top_and_test_control
  dict for {candidate patterns} $unit_paths {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit $candidate
        break
      }
    }
    if {$unit ne "top_and_test_control"} {
      break
    }
  }
  incr tally($unit,cells)
  if {[get_property $cell is_macro]} {
    incr tally($unit,macros)
    continue
  }
  if {[get_property $cell is_buffer]} {
    incr tally($unit,buffers)
  }
  if {[string match sg13g2_dfrbp* [get_property $cell ref_name]]} {
    incr tally($unit,registers)
  }
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set tally($unit,area) [expr {$tally($unit,area) + $cell_area}]
  }
}

# Macros are left out of the cell columns, so that the total compares with the size figure of sign-off.
set table [open $units_dir/unit_cells.txt w]
puts $table "lanes $lanes"
puts $table [format "%-20s %8s %8s %8s %9s %12s" unit cells buffers no_buf registers area_um2]
foreach kind {cells buffers registers macros area} {
  set tally(total,$kind) 0
}
foreach unit [concat $units total] {
  if {$unit ne "total"} {
    set tally($unit,cells) [expr {$tally($unit,cells) - $tally($unit,macros)}]
    foreach kind {cells buffers registers macros area} {
      set tally(total,$kind) [expr {$tally(total,$kind) + $tally($unit,$kind)}]
    }
  }
  puts $table [format "%-20s %8d %8d %8d %9d %12.0f" $unit $tally($unit,cells) $tally($unit,buffers) \
    [expr {$tally($unit,cells) - $tally($unit,buffers)}] $tally($unit,registers) $tally($unit,area)]
}
puts $table "macros $tally(total,macros)"
close $table

# A unit without cells means that its instance paths no longer match the RTL.
foreach unit [dict keys $unit_paths] {
  if {$tally($unit,cells) == 0} {
    error "no cells under [dict get $unit_paths $unit] for unit $unit"
  }
}

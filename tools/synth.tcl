set root [file dirname [file dirname [file normalize [info script]]]]

set lanes 4
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  set lanes $::env(LANES)
}
set synth_dir $root/build/synth
if {[info exists ::env(SYNTH_DIR)] && $::env(SYNTH_DIR) ne ""} {
  set synth_dir [file normalize $::env(SYNTH_DIR)]
}
file mkdir $synth_dir $synth_dir/reference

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

# Scan flops, latches and delay cells are left to scan insertion and hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, in the order of design.json
set design [open $root/design.json]
set design_text [read $design]
close $design
regexp {"files":\s*\[([^\]]*)\]} $design_text -> file_list
set sources [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] {string cat $root/ $name}]
read_rtl -top pandeirox_mbd -parameter LANES=$lanes -ignore_assertions $sources

# Clock gates are instantiated through the clock_gate wrapper. Some are always enabled in a mode, so they are held.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $root/constraints/pandeirox_mbd.sdc

synthesize -effort high -stages $synth_dir/stages

write_netlist $synth_dir/pandeirox_mbd.v
write_reference -findings $synth_dir/reference/pandeirox_mbd.found $synth_dir/reference/pandeirox_mbd.v

# reports
report_results > $synth_dir/results.txt
report_estimate -path_count 4 > $synth_dir/estimate.txt
report_checks -path_count 40 > $synth_dir/paths.txt
report_cell_usage -flat > $synth_dir/cell_usage.txt

set cells [get_cells *]
set counts [dict create total [llength $cells] buffers 0 inverters 0 ties 0 registers 0 clock_gates 0 macros 0]
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[string match sg13g2_dfrbp* $master]} {
    dict incr counts registers
  } elseif {$master eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  }
}
set counted [open $synth_dir/cell_counts.txt w]
puts $counted "lanes $lanes"
dict for {kind count} $counts {
  puts $counted "$kind $count"
}
puts $counted "without_buffers [expr {[dict get $counts total] - [dict get $counts buffers]}]"
puts $counted "logic_cells [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]"
set areas [dict create cells 0.0 macros 0.0]
foreach cell $cells {
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    continue
  }
  if {[get_property $cell is_macro]} {
    dict set areas macros [expr {[dict get $areas macros] + $cell_area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $cell_area}]
  }
}
puts $counted "cell_area_um2 [format %.0f [dict get $areas cells]]"
puts $counted "macro_area_um2 [format %.0f [dict get $areas macros]]"
close $counted

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

set stage final
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
set limit_pct 2.0
if {[info exists ::env(HOLD_BUFFER_LIMIT)] && $::env(HOLD_BUFFER_LIMIT) ne ""} {
  set limit_pct $::env(HOLD_BUFFER_LIMIT)
}
read_db $pnr_dir/$stage.odb

set block [ord::get_db_block]
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names {sg13g2_fill_* sg13g2_decap_* sg13g2_antenna*}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

proc physical_only {master} {
  if {[$master getType] in $::physical_types} {
    return 1
  }
  foreach pattern $::physical_names {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Delay cells count whatever their name, because the resizer also places them under
# rebuffer and slew names.
proc hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

proc drives_macro {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# areas
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set macro_side_area 0.0
set macro_side_count 0
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {![hold_cell $inst]} {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  dict incr by_master [$master getName]
  if {[drives_macro $inst]} {
    set macro_side_area [expr {$macro_side_area + $area}]
    incr macro_side_count
  }
}

if {$cell_area <= 0.0} {
  puts "MISS  hold buffers                 no standard cells in $pnr_dir/$stage.odb"
  exit 1
}

# report
set share [expr {100.0 * $hold_area / $cell_area}]
set macro_share [expr {100.0 * $macro_side_area / $cell_area}]
puts [format "database     %s" $pnr_dir/$stage.odb]
puts [format "cell area    %.0f um2 in %d cells, without macros, fill, decap, tap and antenna cells" $cell_area $cell_count]
puts [format "hold cells   %.0f um2 in %d cells (hold* instances and every sg13g2_dlygate*)" $hold_area $hold_count]
puts [format "  at macros  %.0f um2 in %d cells driving a macro input, %.2f%% of cell area" $macro_side_area $macro_side_count $macro_share]
puts [format "  elsewhere  %.0f um2 in %d cells, %.2f%% of cell area" \
  [expr {$hold_area - $macro_side_area}] [expr {$hold_count - $macro_side_count}] [expr {$share - $macro_share}]]
foreach name [lsort [dict keys $by_master]] {
  puts [format "  %-22s %6d" $name [dict get $by_master $name]]
}

set detail [format "%.2f%% of cell area, limit %.2f%%" $share $limit_pct]
if {$share > $limit_pct} {
  puts "MISS  hold buffers                 $detail"
  exit 1
}
puts "pass  hold buffers                 $detail"

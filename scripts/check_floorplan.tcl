source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

set stage 4_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
read_libraries
read_db $pnr_dir/$stage.odb

# targets
set target_utilization 56.0
set utilization_tolerance 2.0
set max_band_density 70.0
set min_halo 10.0
set middle_share 0.2
set bank_gaps 6
set south_middle_ports {in_* clk rst_n}
set north_middle_ports {out_*}
set west_ports {tck trst_n tms tdi tdo scan_*}
set highest_layer Metal5

set block [ord::get_db_block]
set misses 0

proc result {name pass detail} {
  global misses
  if {$pass} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "MISS  %-28s %s" $name $detail]
    incr misses
  }
}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# macros by kind
set banks {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_macro && [regexp {u_bank(\d+)[./]u_macro$} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq $store_macro && [regexp {u_store(\d+)[./]u_macro$} [$inst getName] -> index]} {
    dict set stores $index $inst
  }
}
result macros [expr {[dict size $banks] == 8 && [dict size $stores] == 8}] \
  "[dict size $banks] banks, [dict size $stores] stores"

# utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f" \
    $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]
result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# bands from the macro rows
proc row_span {macros} {
  set low {}
  set high {}
  foreach inst [dict values $macros] {
    lassign [box_microns [$inst getBBox]] - y0 - y1
    if {$low eq "" || $y0 < $low} {set low $y0}
    if {$high eq "" || $y1 > $high} {set high $y1}
  }
  return [list $low $high]
}
set bank_north {}
set bank_south {}
dict for {index inst} $banks {
  if {$index < 4} {
    dict set bank_north $index $inst
  } else {
    dict set bank_south $index $inst
  }
}
lassign [row_span $stores] store_y0 store_y1
lassign [row_span $bank_south] south_y0 south_y1
lassign [row_span $bank_north] north_y0 north_y1
set bands [list \
  "store row" $core_y0 $store_y1 \
  "south band" $store_y1 $south_y0 \
  "bank row S" $south_y0 $south_y1 \
  "channel" $south_y1 $north_y0 \
  "bank row N" $north_y0 $north_y1 \
  "north band" $north_y1 $core_y1]
set band_order_ok [expr {$core_y0 <= $store_y0 && $store_y1 < $south_y0 && $south_y1 < $north_y0 && $north_y1 < $core_y1}]
result "band order" $band_order_ok \
  [format "stores %.1f-%.1f, bank row S %.1f-%.1f, bank row N %.1f-%.1f" $store_y0 $store_y1 $south_y0 $south_y1 $north_y0 $north_y1]

# density per band: cell area over the row area left to cells
foreach {name low high} $bands {
  dict set band_cells $name 0.0
  dict set band_rows $name 0.0
}
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2.0}]
  foreach {name low high} $bands {
    if {$middle >= $low && $middle < $high} {
      dict set band_rows $name [expr {[dict get $band_rows $name] + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] - y0 - y1
  set middle [expr {($y0 + $y1) / 2.0}]
  foreach {name low high} $bands {
    if {$middle >= $low && $middle < $high} {
      dict set band_cells $name [expr {[dict get $band_cells $name] + [master_area $master]}]
    }
  }
}
foreach {name low high} $bands {
  set rows [dict get $band_rows $name]
  set cells [dict get $band_cells $name]
  set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
  result "density $name" [expr {$density <= $max_band_density}] \
    [format "%.1f%% (cells %.0f um2 on rows of %.0f um2, %.0f um high), limit %.0f%%" \
      $density $cells $rows [expr {$high - $low}] $max_band_density]
}

# macro orientation and order: north row R0 with pins facing south, south row and stores MX with pins facing north
proc check_row {name macros orientation} {
  set wrong {}
  set previous {}
  foreach index [lsort -integer [dict keys $macros]] {
    set inst [dict get $macros $index]
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set x [to_microns [[$inst getBBox] xMin]]
    if {$previous ne "" && $x <= $previous} {
      lappend wrong "[$inst getName] out of order"
    }
    set previous $x
  }
  result "orientation $name" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "[dict size $macros] macros $orientation, west to east by number" : [join $wrong {, }]}]
}
check_row "bank row N" $bank_north R0
check_row "bank row S" $bank_south MX
check_row "store row" $stores MX

# halos and keep-outs
set thin_halos {}
set crowded {}
set macro_boxes {}
foreach inst [concat [dict values $banks] [dict values $stores]] {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || $halo eq ""} {
    lappend thin_halos "[$inst getName] none"
    continue
  }
  set margins [list [to_microns [$halo xMin]] [to_microns [$halo yMin]] [to_microns [$halo xMax]] [to_microns [$halo yMax]]]
  foreach margin $margins {
    if {$margin < $min_halo - 0.001} {
      lappend thin_halos "[$inst getName] $margins"
      break
    }
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend macro_boxes [list [expr {$x0 - $min_halo + 0.001}] [expr {$y0 - $min_halo + 0.001}] [expr {$x1 + $min_halo - 0.001}] [expr {$y1 + $min_halo - 0.001}]]
}
result halos [expr {[llength $thin_halos] == 0}] \
  [expr {[llength $thin_halos] == 0 ? "every macro keeps $min_halo um" : [join $thin_halos {, }]}]
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [box_microns [$row getBBox]]
  foreach box $macro_boxes {
    if {[overlaps $row_box $box]} {
      incr rows_in_halo
    }
  }
}
set cells_in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell_box [box_microns [$inst getBBox]]
  foreach box $macro_boxes {
    if {[overlaps $cell_box $box]} {
      incr cells_in_halo
    }
  }
}
result "keep-outs" [expr {$rows_in_halo == 0 && $cells_in_halo == 0}] \
  "$rows_in_halo rows and $cells_in_halo cells inside a halo"

set soft_gaps 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [box_microns [$blockage getBBox]]
  foreach row [list $bank_north $bank_south] {
    set indices [lsort -integer [dict keys $row]]
    foreach west [lrange $indices 0 end-1] east [lrange $indices 1 end] {
      lassign [box_microns [[dict get $row $west] getBBox]] - gap_y0 gap_x0 gap_y1
      set gap_x1 [to_microns [[[dict get $row $east] getBBox] xMin]]
      if {[inside [list $gap_x0 $gap_y0 $gap_x1 $gap_y1] $box]} {
        incr soft_gaps
      }
    }
  }
}
result "bank gap blockages" [expr {$soft_gaps >= $bank_gaps}] "$soft_gaps of $bank_gaps gaps under a soft blockage"

# pin sides
proc port_misses {patterns edge middle_only} {
  global die_x0 die_y0 die_x1 die_y1 middle_share
  set misses {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        lappend misses "[$bterm getName] unplaced"
        continue
      }
      lassign [box_microns [[lindex $pins 0] getBBox]] x0 y0 x1 y1
      switch $edge {
        south {set on_edge [expr {abs($y0 - $die_y0) < 0.01}]}
        north {set on_edge [expr {abs($y1 - $die_y1) < 0.01}]}
        west {set on_edge [expr {abs($x0 - $die_x0) < 0.01}]}
      }
      set centre [expr {($x0 + $x1) / 2.0}]
      set half_span [expr {$middle_share * ($die_x1 - $die_x0) / 2.0}]
      set in_middle [expr {abs($centre - ($die_x0 + $die_x1) / 2.0) <= $half_span}]
      if {!$on_edge || ($middle_only && !$in_middle)} {
        lappend misses [format "%s at %.1f %.1f" [$bterm getName] $centre [expr {($y0 + $y1) / 2.0}]]
      }
    }
  }
  return [list $count $misses]
}
lassign [port_misses $south_middle_ports south 1] count wrong
result "pins south middle" [expr {$count > 0 && [llength $wrong] == 0}] \
  [expr {[llength $wrong] == 0 ? "$count pins" : [join [lrange $wrong 0 5] {, }]}]
lassign [port_misses $north_middle_ports north 1] count wrong
result "pins north middle" [expr {$count > 0 && [llength $wrong] == 0}] \
  [expr {[llength $wrong] == 0 ? "$count pins" : [join [lrange $wrong 0 5] {, }]}]
lassign [port_misses $west_ports west 0] count wrong
result "pins west" [expr {$count > 0 && [llength $wrong] == 0}] \
  [expr {[llength $wrong] == 0 ? "$count pins" : [join [lrange $wrong 0 5] {, }]}]
set all_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr all_ports
  }
}
set sided [expr {[lindex [port_misses $south_middle_ports south 0] 0] + [lindex [port_misses $north_middle_ports north 0] 0] + [lindex [port_misses $west_ports west 0] 0]}]
result "pins assigned" [expr {$sided == $all_ports}] "$sided of $all_ports ports have a planned side"

# signal layers
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $highest_layer] getRoutingLevel]
set settings_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_routing || [[$tech findLayer $low] getRoutingLevel] < 1} {
    set settings_ok 0
  }
}
result "routing layer settings" $settings_ok "signal $signal_layers, clock $clock_layers, highest $highest_layer"
set high_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        incr high_shapes
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set wired_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || $wire eq ""} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wired_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_routing} {
      incr high_shapes
    }
  }
}
result "signal layers" [expr {$high_shapes == 0}] "$high_shapes signal pins or wires above $highest_layer"

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all pass"

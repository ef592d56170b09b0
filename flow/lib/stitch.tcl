set block [ord::get_db_block]
set chain_count 16
set strip_width 30.0
set lockup_distance 300.0
set lockup_cell sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set chain_file $pnr_dir/scan_chains.txt

# zones from the macro rows
set bank_rows {south {} north {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro && [regexp {u_bank(\d+)[./]u_macro$} [$inst getName] -> index]} {
    dict lappend bank_rows [expr {$index < 4 ? "north" : "south"}] [box_microns [$inst getBBox]]
  }
}
proc row_extent {boxes} {
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 eq "" || $bx0 < $x0} {set x0 $bx0}
    if {$y0 eq "" || $by0 < $y0} {set y0 $by0}
    if {$x1 eq "" || $bx1 > $x1} {set x1 $bx1}
    if {$y1 eq "" || $by1 > $y1} {set y1 $by1}
  }
  return [list $x0 $y0 $x1 $y1]
}
lassign [row_extent [dict get $bank_rows south]] west_end south_y0 east_end south_y1
lassign [row_extent [dict get $bank_rows north]] - north_y0 - north_y1
set south_split [expr {($south_y0 + $south_y1) / 2.0}]
set north_split [expr {($north_y0 + $north_y1) / 2.0}]
puts [format "scan zones: bands split at y %.1f and %.1f, ends at x %.1f and %.1f" \
  $south_split $north_split $west_end $east_end]

# The clock reaches each band and each end of the block through its own branch of the tree,
# so a chain that moves between zones gets a lockup latch.
proc scan_zone {x y} {
  if {$y < $::south_split} {
    set band south
  } elseif {$y > $::north_split} {
    set band north
  } else {
    set band channel
  }
  if {$x < $::west_end} {
    set end west
  } elseif {$x > $::east_end} {
    set end east
  } else {
    set end middle
  }
  return $band-$end
}

proc centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# scan flops
set twin_masters [lsort -unique [dict values $scan_twin]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twin_masters} {
    lappend flops $inst
  }
}
puts "scan flops to stitch: [llength $flops]"

# A synchronizer's second stage follows its first, so no chain ends on a first stage and the
# first stage feeds nothing beyond its own synchronizer.
set follower {}
set followers {}
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*sync)\.stage1(.*)$} $name -> prefix suffix]} {
    foreach candidate $flops {
      if {[string match "$prefix.stage2*" [$candidate getName]]} {
        dict set follower $name $candidate
        dict set followers [$candidate getName] 1
      }
    }
  }
}
puts "synchronizer pairs kept together: [dict size $follower]"

# serpentine order: zones south west to east, channel east to west, north west to east, and
# within a zone strips of strip_width, alternately up and down
set zone_order {
  south-west south-middle south-east
  channel-east channel-middle channel-west
  north-west north-middle north-east
}
set keyed {}
foreach inst $flops {
  if {[dict exists $followers [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set zone [scan_zone $x $y]
  set zone_index [lsearch $zone_order $zone]
  set eastward [expr {[string match channel-* $zone] ? -1 : 1}]
  set strip [expr {int(floor($eastward * $x / $strip_width))}]
  set upward [expr {($strip % 2 == 0) ? 1 : -1}]
  lappend keyed [list $zone_index $strip [expr {$upward * $y}] $inst]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
  set inst [lindex $item 3]
  lappend order $inst
  if {[dict exists $follower [$inst getName]]} {
    lappend order [dict get $follower [$inst getName]]
  }
}
if {[llength $order] != [llength $flops]} {
  error "ordered [llength $order] of [llength $flops] scan flops"
}

# equal cuts, never between the two stages of a synchronizer
set total [llength $order]
set cuts {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set remaining_chains [expr {$chain_count - $chain}]
  set length [expr {int(ceil(double($total - $start) / $remaining_chains))}]
  set end [expr {$start + $length - 1}]
  if {$end < $total - 1 && [dict exists $follower [[lindex $order $end] getName]]} {
    incr end
  }
  lappend cuts [list $start $end]
  set start [expr {$end + 1}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
lassign [box_microns [$block getCoreArea]] core_x0

# stitch
set chain_lines {}
set lockups_total 0
set lockup_places {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $cuts $chain] first last
  set members [lrange $order $first $last]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$scan_in getNet]
  if {$source_net eq "NULL" || $source_net eq ""} {
    set source_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source_net
  }

  set previous {}
  set lockups 0
  set lines {}
  set position 0
  foreach inst $members {
    lassign [centre $inst] x y
    if {$previous ne ""} {
      lassign [centre $previous] px py
      set jump [expr {abs($x - $px) + abs($y - $py)}]
      set from_zone [scan_zone $px $py]
      set to_zone [scan_zone $x $y]
      if {$from_zone ne $to_zone || $jump > $lockup_distance} {
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset"]
        [$tie findITerm [lindex $tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set clock_net [[$previous findITerm CLK] getNet]
        [$latch findITerm GATE_N] connect $clock_net
        [$latch findITerm D] connect $source_net
        set source_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $source_net
        place_at $latch $px $py
        place_at $tie $px $py
        lappend lines [format "  lockup %s clock %s from %s to %s" $name [$clock_net getName] $from_zone $to_zone]
        lappend lockup_places [format "%s %s -> %s (%.0f um)" $name $from_zone $to_zone $jump]
        incr lockups
      }
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source_net
    incr position
    lappend lines [format "  flop %d %s" $position [string map {\\ {}} [$inst getName]]]
    set source_net [output_net $inst Q]
    set previous $inst
  }

  # scan_out is the last flop gated by scan_en, placed at its port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        foreach load [$net getITerms] {
          set tie [$load getInst]
          if {[[$tie getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            break
          }
        }
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm X] connect $out_net
  lassign [box_microns [[lindex [$scan_out getBPins] 0] getBBox]] - pin_y0 - pin_y1
  place_at $gate [expr {$core_x0 + 2.0}] [expr {($pin_y0 + $pin_y1) / 2.0}]

  set flop_count [llength $members]
  lappend chain_lines "chain $chain input scan_in\[$chain\] output scan_out\[$chain\] flops $flop_count lockups $lockups"
  lappend chain_lines {*}$lines
  lappend chain_lines "end"
  puts [format "chain %2d: %d flops, %d lockup latches, %s to %s" $chain $flop_count $lockups \
    [scan_zone {*}[centre [lindex $members 0]]] [scan_zone {*}[centre [lindex $members end]]]]
  incr lockups_total $lockups
}
puts "lockup latches: $lockups_total"
foreach place $lockup_places {
  puts "  $place"
}

set handle [open $chain_file w]
puts $handle [join $chain_lines \n]
close $handle
puts "chain order written to $chain_file"

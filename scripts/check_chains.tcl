source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

set stage 4_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
read_libraries
read_db $pnr_dir/$stage.odb

# targets
set chain_count 16
set balance_limit 2.0
set lockup_cell sg13g2_dllrq_1
set lockup_distance 300.0
# Legalization moves cells after the chains are stitched, so positions within this distance of
# a zone border or of the lockup distance are not judged.
set placement_slack 20.0
set scan_out_gate sg13g2_and2_1
set off_chain [concat $scan_keep_plain {u_tap.*}]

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

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc pass_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_name $inst]]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# output ports of a cell's net, directly or through buffers
proc reached_ports {inst} {
  set net [driven_net $inst]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [master_name [$iterm getInst]]]} {
      lappend ports {*}[reached_ports [$iterm getInst]]
    }
  }
  return $ports
}

# a scan_out port, directly or through the port's buffer
proc drives_scan_out {inst} {
  set net [driven_net $inst]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [master_name [$iterm getInst]]] && [drives_scan_out [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# scan inputs on a net, through buffers and inverters
proc scan_loads {net {inversions 0}} {
  set found {}
  if {$net eq "NULL" || $net eq ""} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_name $inst]
    if {[pass_through $inst]} {
      set odd [string match sg13g2_inv* $master]
      lappend found {*}[scan_loads [driven_net $inst] [expr {$inversions + $odd}]]
    } elseif {$pin eq "SCD" && [dict exists $::twin_set $master]} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "D" && $master eq $::lockup_cell} {
      lappend found [list lockup $inst $inversions]
    } elseif {$pin eq "A" && $master eq $::scan_out_gate && [drives_scan_out $inst]} {
      lappend found [list gate $inst $inversions]
    }
  }
  return $found
}

# the cell or port at the root of a net, back through buffers and inverters
proc net_root {net} {
  while {$net ne "NULL" && $net ne ""} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list port [[lindex $bterms 0] getName]]
      }
      return [list undriven [$net getName]]
    }
    if {![pass_through $driver]} {
      return [list cell [$driver getName]]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list unconnected]
}

proc centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# zones as stitched, from the bank rows
set south_rows {}
set north_rows {}
foreach inst [$block getInsts] {
  if {[master_name $inst] eq $bank_macro && [regexp {u_bank(\d+)[./]u_macro$} [$inst getName] -> index]} {
    if {$index < 4} {
      lappend north_rows [box_microns [$inst getBBox]]
    } else {
      lappend south_rows [box_microns [$inst getBBox]]
    }
  }
}
set west_end [tcl::mathfunc::min {*}[lmap box $south_rows {lindex $box 0}]]
set east_end [tcl::mathfunc::max {*}[lmap box $south_rows {lindex $box 2}]]
set south_split [expr {([tcl::mathfunc::min {*}[lmap box $south_rows {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $south_rows {lindex $box 3}]]) / 2.0}]
set north_split [expr {([tcl::mathfunc::min {*}[lmap box $north_rows {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $north_rows {lindex $box 3}]]) / 2.0}]

proc zones_near {x y} {
  set zones {}
  foreach dx [list -$::placement_slack $::placement_slack] {
    foreach dy [list -$::placement_slack $::placement_slack] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      set band [expr {$py < $::south_split ? "south" : ($py > $::north_split ? "north" : "channel")}]
      set end [expr {$px < $::west_end ? "west" : ($px > $::east_end ? "east" : "middle")}]
      lappend zones $band-$end
    }
  }
  return [lsort -unique $zones]
}

proc shares_zone {a b} {
  foreach zone $a {
    if {$zone in $b} {
      return 1
    }
  }
  return 0
}

set twin_set {}
foreach {plain twin} $scan_twin {
  dict set twin_set $twin 1
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[dict exists $twin_set [master_name $inst]]} {
    incr scan_flops
  }
}

# trace every chain from its scan input
set lengths {}
set on_chain {}
set lockups {}
set trace_faults {}
set polarity_faults {}
set unlatched {}
set bad_ends {}
set bad_gates {}
set bad_latches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_in eq ""} {
    lappend trace_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$scan_in getNet]
  set previous {}
  set length 0
  set inversions 0
  set latched 0
  set end_gate {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set where [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}]
      lappend trace_faults "chain $chain: [llength $loads] scan loads after $where"
      break
    }
    lassign [lindex $loads 0] kind inst link_inversions
    incr inversions $link_inversions
    if {$kind eq "gate"} {
      set end_gate $inst
      break
    }
    if {[dict exists $on_chain [$inst getName]]} {
      lappend trace_faults "chain $chain: [$inst getName] already on chain [dict get $on_chain [$inst getName]]"
      break
    }
    dict set on_chain [$inst getName] $chain
    if {$kind eq "lockup"} {
      lappend lockups [list $chain $inst]
      set reset_root [net_root [[$inst findITerm RESET_B] getNet]]
      lassign $reset_root kind driver
      if {$kind ne "cell" || [master_name [$block findInst $driver]] ne [lindex $tie_high 0]} {
        lappend bad_latches "[$inst getName] RESET_B from $reset_root"
      }
      if {$previous ne "" && [net_root [[$inst findITerm GATE_N] getNet]] ne [net_root [[$previous findITerm CLK] getNet]]} {
        lappend bad_latches "[$inst getName] clocked apart from [$previous getName]"
      }
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && !$latched} {
      lassign [centre $previous] px py
      lassign [centre $inst] x y
      set jump [expr {abs($x - $px) + abs($y - $py)}]
      set from_zones [zones_near $px $py]
      set to_zones [zones_near $x $y]
      if {![shares_zone $from_zones $to_zones] || $jump > $lockup_distance + $placement_slack} {
        lappend unlatched [format "chain %d: %s (%s) to %s (%s), %.0f um" $chain \
          [$previous getName] [join $from_zones /] [$inst getName] [join $to_zones /] $jump]
      }
    }
    set latched 0
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  if {$inversions % 2 != 0} {
    lappend polarity_faults "chain $chain"
  }
  if {$previous ne "" && [regexp {sync\.stage1} [$previous getName]]} {
    lappend bad_ends "chain $chain ends on [$previous getName]"
  }
  if {$end_gate ne ""} {
    set out_ports [reached_ports $end_gate]
    set enable_root [net_root [[$end_gate findITerm B] getNet]]
    if {"scan_out\[$chain\]" ni $out_ports || $enable_root ne [list port $scan_enable_port]} {
      lappend bad_gates "chain $chain: gate drives {$out_ports}, enable from $enable_root"
    }
  }
}

result "chains traced" [expr {[llength $trace_faults] == 0}] \
  [expr {[llength $trace_faults] == 0 ? "$chain_count chains from scan_in to scan_out" : [join [lrange $trace_faults 0 5] {, }]}]

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result "chain balance" [expr {[llength $lengths] == $chain_count && $spread <= $balance_limit}] \
  [format "lengths %d to %d (%.2f%%), limit %.0f%%" $shortest $longest $spread $balance_limit]
puts "      lengths: [join $lengths { }]"

set stitched [expr {[dict size $on_chain] - [llength $lockups]}]
result "scan flops stitched" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"

set stray {}
foreach name [dict keys $on_chain] {
  foreach pattern $off_chain {
    if {[string match $pattern $name]} {
      lappend stray $name
    }
  }
}
result "kept off the chains" [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] == 0 ? "mode synchronizers and tck registers" : [join [lrange $stray 0 5] {, }]}]

result "chain ends" [expr {[llength $bad_ends] == 0}] \
  [expr {[llength $bad_ends] == 0 ? "no chain ends on a synchronizer's first stage" : [join $bad_ends {, }]}]
result "polarity" [expr {[llength $polarity_faults] == 0}] \
  [expr {[llength $polarity_faults] == 0 ? "no chain inverts" : [join $polarity_faults {, }]}]
result "scan_out gates" [expr {[llength $bad_gates] == 0}] \
  [expr {[llength $bad_gates] == 0 ? "every scan_out is its last flop and scan_en" : [join [lrange $bad_gates 0 5] {, }]}]
result "lockup latches" [expr {[llength $unlatched] == 0 && [llength $bad_latches] == 0}] \
  [expr {[llength $unlatched] + [llength $bad_latches] == 0 ? "[llength $lockups] latches, one at every zone change or jump over $lockup_distance um" : [join [lrange [concat $unlatched $bad_latches] 0 5] {, }]}]
foreach item $lockups {
  lassign $item chain inst
  puts [format "      chain %2d %s at %.0f %.0f" $chain [$inst getName] {*}[centre $inst]]
}

if {$misses > 0} {
  puts "chain check: $misses misses"
  exit 1
}
puts "chain check: all pass"

source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

read_physical
read_layout
set block [ord::get_db_block]

set chain_count 16
set lockup_cell sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set scan_flops {}
foreach {plain twin} $scan_twin {
  dict set scan_flops $twin 1
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan_out ports that a cell drives, directly or through buffers
proc scan_out_ports {inst} {
  set ports {}
  set net [output_net $inst]
  if {$net eq "NULL" || $net eq ""} {
    return $ports
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [master_name [$iterm getInst]]]} {
      lappend ports {*}[scan_out_ports [$iterm getInst]]
    }
  }
  return $ports
}

# Hold repair may put buffers and delay cells into a chain link, and stitching may invert it.
proc link_ends {net inversions} {
  set found {}
  if {$net eq "NULL" || $net eq ""} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_name $inst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend found {*}[link_ends [output_net $inst] [expr {$inversions + [string match sg13g2_inv* $master]}]]
    } elseif {$pin eq "SCD" && [dict exists $::scan_flops $master]} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "D" && $master eq $::lockup_cell} {
      lappend found [list lockup $inst $inversions]
    } elseif {$pin eq "A" && $master eq $::scan_out_gate && [scan_out_ports $inst] ne ""} {
      lappend found [list gate $inst $inversions]
    }
  }
  return $found
}

set lines {}
set seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL"} {
    error "no port $scan_in"
  }
  set net [$bterm getNet]
  set order {}
  set flops 0
  set lockups 0
  set inversions 0
  set scan_out ""
  while {$scan_out eq ""} {
    set ends [link_ends $net 0]
    if {[llength $ends] != 1} {
      error "chain $chain: [llength $ends] scan loads after [expr {[llength $order] ? [lindex $order end 1] : $scan_in}]"
    }
    lassign [lindex $ends 0] kind inst link_inversions
    incr inversions $link_inversions
    if {$kind eq "gate"} {
      set outputs [scan_out_ports $inst]
      if {[llength $outputs] != 1} {
        error "chain $chain: scan_out gate [$inst getName] drives [llength $outputs] ports"
      }
      set scan_out [lindex $outputs 0]
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $seen $name]} {
      error "chain $chain: $name already on chain [dict get $seen $name]"
    }
    dict set seen $name $chain
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
    lappend order [list $kind $name]
    set net [[$inst findITerm Q] getNet]
  }
  lappend lines "chain $chain scan_in $scan_in scan_out $scan_out flops $flops lockups $lockups inversions [expr {$inversions % 2}]"
  set position 0
  foreach item $order {
    lappend lines [format "  %4d %-6s %s" [incr position] {*}$item]
  }
}

set handle [open $chain_file w]
puts $handle [join $lines \n]
close $handle
puts "chain order of $chain_count chains written to $chain_file"

source [file join [file dirname [info script]] common.tcl]

# Connectivity and places of the start database, for the cone copy of a functional ECO.
set start $::env(ECO_START)
set dump_file $::env(ECO_DUMP)
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $sram_ref/lef/$macro.lef
}
read_db $start
set block [ord::get_db_block]
set out [open $dump_file w]

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      puts $out "M [$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "B [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]"
  set block_master [$master isBlock]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {$block_master} {
      lassign [$iterm getAvgXY] found px py
      puts $out "P [[$iterm getMTerm] getName] [$net getName] $px $py"
    } else {
      puts $out "P [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
close $out
puts "dumped [llength [$block getInsts]] instances to $dump_file"

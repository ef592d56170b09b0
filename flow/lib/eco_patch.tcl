source [file join [file dirname [info script]] common.tcl]

# A functional patch on the routed database: the edits from the cone copy, removal of the gates that
# drove only replaced nets, and placement of the new cells with every other cell locked.
read_libraries
read_db [file normalize $::env(ECO_START)]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $pnr_dir/reports

set eco_prefix $::env(ECO_PREFIX)
set added {}
set touched [dict create]
set removed {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

proc eco_connect {inst_name pin net_name} {
  set net [find_net $net_name]
  [[find_inst $inst_name] findITerm $pin] connect $net
  touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  eco_connect $inst_name $pin $net_name
}

# the new flop takes the link into the flop that it feeds, which then shifts from the new flop
proc eco_chain {flop_name next_name} {
  set flop [find_inst $flop_name]
  set next [find_inst $next_name]
  set link [[$next findITerm SCD] getNet]
  set enable [[$next findITerm SCE] getNet]
  set output [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link
  [$flop findITerm SCE] connect $enable
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  foreach net [list $link $enable $output] {
    touch $net
  }
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Gates whose every output lost its last load go, and then their inputs are looked at again.
# Registers, latches, clock gates and macros are never removed here.
proc eco_sweep {nets} {
  set queue $nets
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^sg13g2_(s?dfrbp|dl|s?lgcp)} $master]} {
      continue
    }
    set dead 1
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[has_loads $pin_net]} {
          set dead 0
        }
        lappend outputs $pin_net
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if {!$dead} {
      continue
    }
    lappend ::removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input $inputs {
      dict set ::touched $input 1
      lappend queue $input
    }
  }
}

source [file normalize $::env(ECO_EDITS)]

# A new register is as wide as five fill cells, so the filled rows around the register that it feeds
# seldom have room for it, and with every other cell locked the legaliser would carry it to the nearest
# gap anywhere, hundreds of micrometres away and beyond the chain's link length. Each new register is
# therefore put into the nearest run of fill cells wide enough for it, in a row near the register that
# it feeds, and that fill is taken out.
set fill_removed 0
set fill_runs [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fill_runs] {
  set runs {}
  foreach cell [lsort -integer -index 0 [dict get $fill_runs $y]] {
    lassign $cell x0 x1 inst
    if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
      lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
    } else {
      lappend runs [list $x0 $x1 [list $inst]]
    }
  }
  dict set fill_runs $y $runs
}
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [list [$row getOrient] [[$row getSite] getWidth] [[$row getBBox] xMin]]
}
set gap_search [to_dbu 150.0]
set gap_report {}
foreach inst $added {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach y [dict keys $fill_runs] {
    if {abs($y - $cy) > $gap_search || ![dict exists $rows $y]} {
      continue
    }
    lassign [dict get $rows $y] orient site row_x
    set index 0
    foreach run [dict get $fill_runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        if {$x < $x0} {
          set x [expr {$x + $site}]
        }
        if {$x + $width <= $x1} {
          set cost [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
          if {[llength $best] == 0 || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {[llength $best] == 0} {
    error "no run of fill within 150 um of [$inst getName] is wide enough for it"
  }
  lassign $best cost y index x orient
  set runs [dict get $fill_runs $y]
  lassign [lindex $runs $index] x0 x1 fillers
  set left {}
  set right {}
  foreach filler $fillers {
    set fbox [$filler getBBox]
    if {[$fbox xMax] <= $x} {
      lappend left $filler
    } elseif {[$fbox xMin] >= $x + $width} {
      lappend right $filler
    } else {
      odb::dbInst_destroy $filler
      incr fill_removed
    }
  }
  # what is left of the run on either side stays free for the next register
  set pieces {}
  foreach side [list $left $right] {
    if {[llength $side] > 0} {
      lappend pieces [list [[[lindex $side 0] getBBox] xMin] [[[lindex $side end] getBBox] xMax] $side]
    }
  }
  dict set fill_runs $y [concat [lrange $runs 0 [expr {$index - 1}]] $pieces [lrange $runs [expr {$index + 1}] end]]
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend gap_report [format "  register %s placed %.1f um from the register that it feeds" [$inst getName] \
    [to_microns $cost]]
}

# Fill is taken out around each new cell and around the loads of its nets, so that the new cells and
# the buffers of the load repair can be placed. It is put back after routing.
set window_x [to_dbu 12.0]
set window_y [to_dbu [expr {2 * $row_height}]]
set bins [dict create]
set bin_size [to_dbu 50.0]
set near [dict create]
foreach inst $added {
  dict set near [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![string match ${eco_prefix}_net_* [$net getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![[$load getInst] isBlock]} {
        dict set near [[$load getInst] getName] [$load getInst]
      }
    }
  }
}
foreach inst [dict values $near] {
  set box [$inst getBBox]
  set window [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] \
    [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
  for {set bx [expr {[lindex $window 0] / $bin_size}]} {$bx <= [lindex $window 2] / $bin_size} {incr bx} {
    for {set by [expr {[lindex $window 1] / $bin_size}]} {$by <= [lindex $window 3] / $bin_size} {incr by} {
      dict lappend bins "$bx $by" $window
    }
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set key "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]"
  if {![dict exists $bins $key]} {
    continue
  }
  foreach window [dict get $bins $key] {
    if {[overlaps $cell_box $window]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# Every cell that was there is locked from here on, since the repair also moves neighbours to make room.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}

# Load repair of the nets that the patch made or gave new loads: the new gates drive trees and macro
# pins that the old nets fed through buffers. Every other net, and every cell that was there, is held
# as it is, so the repair can only add buffers.
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set repair_nets {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend repair_nets [get_nets $name]
  }
}
set old_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![$inst isBlock] && [llength [$inst getITerms]] > 2} {
    lappend old_cells [$inst getName]
  }
}
set_dont_touch [get_nets *]
unset_dont_touch $repair_nets
set_dont_touch [get_cells $old_cells]
repair_design -cap_margin 10
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells $old_cells]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}

# placement of the new cells alone
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set summary [open $reports/1_patch.txt w]
puts $summary "cells added [llength $added]"
foreach inst $added {
  set box [$inst getBBox]
  puts $summary "  added [$inst getName] [[$inst getMaster] getName] [to_microns [$box xMin]] [to_microns [$box yMin]]"
}
puts $summary "cells removed [llength $removed]"
foreach entry $removed {
  puts $summary "  removed $entry"
}
puts $summary "fill cells taken out $fill_removed"
puts $summary "new registers put into runs of fill [llength $gap_report]"
foreach line $gap_report {
  puts $summary $line
}
puts $summary "nets touched [dict size $touched]"
close $summary
set handle [open $pnr_dir/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

write_stage 1_patch

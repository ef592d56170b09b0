source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

read_physical
read_layout
set block [ord::get_db_block]
read_lef $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} {
  error "no macro $top in $lef_file"
}
set misses 0

proc result {name pass detail} {
  global misses
  puts [format "%-5s %-16s %s" [expr {$pass ? "pass" : "MISS"}] $name $detail]
  if {!$pass} {
    incr misses
  }
}

proc master_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# outline
set die [$block getDieArea]
lassign [$master getOrigin] origin_x origin_y
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set abstract [list $origin_x $origin_y [expr {$origin_x + [$master getWidth]}] [expr {$origin_y + [$master getHeight]}]]
result outline [expr {$outline eq $abstract}] \
  [format "die %s, abstract %s (um)" [join [box_microns $die] { }] [join [lmap value $abstract {to_microns $value}] { }]]

# signal pins: name, direction, layer and rectangle
set supplies {}
set signal_faults {}
set signal_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  incr signal_count
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    lappend signal_faults "$name missing"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [master_boxes $mterm]} {
    lappend signal_faults "$name at [master_boxes $mterm], database [lsort $expected]"
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend signal_faults "$name [$mterm getIoType], database [$bterm getIoType]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend signal_faults "[$mterm getName] not in the database"
  }
}
result "signal pins" [expr {[llength $signal_faults] == 0 && $signal_count > 0}] \
  [expr {[llength $signal_faults] == 0 ? "$signal_count pins, each on the database's layer and rectangle" : [join [lrange $signal_faults 0 4] {; }]}]

# supply pins: one on each source, on the database's own trunk metal of its net
set sources {}
foreach source [power_sources] {
  lassign $source net_name layer x y
  dict lappend sources $net_name [list $layer [to_dbu $x] [to_dbu $y]]
}
foreach name [lsort $supplies] {
  set faults {}
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    result "supply $name" 0 "missing from the abstract"
    continue
  }
  set metal {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia]} {
        lappend metal [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set points [expr {[dict exists $sources $name] ? [dict get $sources $name] : {}}]
  set covered {}
  set boxes [master_boxes $mterm]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set on_metal 0
    foreach shape [lsearch -all -inline -index 0 $metal $layer] {
      lassign $shape - mx0 my0 mx1 my1
      if {$x0 >= $mx0 && $y0 >= $my0 && $x1 <= $mx1 && $y1 <= $my1} {
        set on_metal 1
      }
    }
    if {!$on_metal} {
      lappend faults "[lrange $box 0 0] [lmap value [lrange $box 1 end] {to_microns $value}] off the net's metal"
    }
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer && [$obstruction xMin] < $x1 && $x0 < [$obstruction xMax]
          && [$obstruction yMin] < $y1 && $y0 < [$obstruction yMax]} {
        lappend faults "[lmap value [lrange $box 1 end] {to_microns $value}] under an obstruction"
        break
      }
    }
    set inside {}
    foreach point $points {
      lassign $point point_layer x y
      if {$point_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        lappend inside $point
      }
    }
    if {[llength $inside] != 1} {
      lappend faults "[lmap value [lrange $box 1 end] {to_microns $value}] holds [llength $inside] sources"
    }
    lappend covered {*}$inside
  }
  foreach point $points {
    if {$point ni $covered} {
      lappend faults "source [lindex $point 0] [to_microns [lindex $point 1]] [to_microns [lindex $point 2]] has no pin"
    }
  }
  if {[llength $points] == 0} {
    lappend faults "no power source for $name"
  }
  result "supply $name" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "[llength $boxes] open pins on the trunks, one at each of [llength $points] sources" : [join [lrange $faults 0 4] {; }]}]
}
if {[llength $supplies] == 0} {
  result supplies 0 "no supply pins in the database"
}

if {$misses > 0} {
  puts "abstract check: $misses misses"
  exit 1
}
puts "abstract check: all pass"

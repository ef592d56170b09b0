source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

read_physical
read_layout
set block [ord::get_db_block]

# The chip's TopMetal2 taps land on the edge trunks at the sign-off's power sources, so each supply pin
# is a square of trunk at one source. The database keeps the whole grid as supply pins, and this
# session narrows them before the abstract is written.
set tap_size 16.0
set sources [power_sources]
if {[llength $sources] == 0} {
  error "no power sources in signoff/pandeirox_mbd.toml"
}

set pins {}
foreach source $sources {
  lassign $source net_name layer_name x y
  set trunk {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      lassign [box_microns $sbox] x0 y0 x1 y1
      if {$x1 - $x0 > $y1 - $y0 && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set trunk [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$trunk eq ""} {
    error "no $layer_name trunk of $net_name under the source at $x $y"
  }
  lassign $trunk x0 y0 x1 y1
  dict lappend pins $net_name [list $layer_name [expr {max($x0, $x - $tap_size / 2)}] $y0 [expr {min($x1, $x + $tap_size / 2)}] $y1]
}

dict for {net_name boxes} $pins {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    lassign $box layer_name x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
}

# Only the interior of a layer is closed, so that the chip's wires can reach every pin from the edge.
set abstract $work_dir/abstract.lef
write_abstract_lef -edge_detail 3 $abstract

# The abstract closes TopMetal1 over the supply pins too. Its obstructions there are cut around them,
# so that the taps' vias land on open pin metal.
set pin_boxes [concat {*}[dict values $pins]]
set pin_layers [lsort -unique [lmap box $pin_boxes {lindex $box 0}]]

proc cut_box {box cutter} {
  lassign $box x0 y0 x1 y1
  lassign $cutter - cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$cx0 > $x0} {lappend pieces [list $x0 $y0 $cx0 $y1]}
  if {$cx1 < $x1} {lappend pieces [list $cx1 $y0 $x1 $y1]}
  set mx0 [expr {max($x0, $cx0)}]
  set mx1 [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} {lappend pieces [list $mx0 $y0 $mx1 $cy0]}
  if {$cy1 < $y1} {lappend pieces [list $mx0 $cy1 $mx1 $y1]}
  return $pieces
}

set handle [open $abstract]
set text [read $handle]
close $handle
set output {}
set layer {}
set in_obstruction 0
foreach line [split $text \n] {
  if {[string match "  OBS*" $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$in_obstruction && $layer in $pin_layers && [regexp {^\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach cutter [lsearch -all -inline -index 0 $pin_boxes $layer] {
      set pieces [concat {*}[lmap piece $pieces {cut_box $piece $cutter}]]
    }
    foreach piece $pieces {
      lappend output [format "     RECT  %s %s %s %s ;" {*}$piece]
    }
    continue
  }
  lappend output $line
}
set handle [open $lef_file w]
puts -nonewline $handle [join $output \n]
close $handle

set trunk_layer TopMetal1
set bridge_layer Metal5
set trunk_gap 2.0
set bridge_via_rows 3

proc supply_wire {net} {
  set wires [$net getSWires]
  if {[llength $wires] > 0} {
    return [lindex $wires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

proc add_rectangle {net layer x0 y0 x1 y1 shape} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  odb::dbSBox_create [supply_wire $net] $layer_object \
    [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] $shape
}

proc add_via {net via x y} {
  set sbox [odb::dbSBox_create [supply_wire $net] $via [to_dbu $x] [to_dbu $y] STRIPE]
  return [box_microns $sbox]
}

proc via_top_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$sbox getTechVia]
  }
  return [[$via getTopLayer] getName]
}

proc via_bottom_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$sbox getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

# Each long edge gets two TopMetal1 trunks. The straps of the inner trunk's net end on it. The straps of
# the outer trunk's net stop short of the inner trunk and pass under it on a Metal5 bridge. Rails under
# the trunks lose their stacks to TopMetal1, so every strap also gets a Metal5 tail or bridge across the
# trunk zone that the lower part of those stacks lands on.
proc build_trunks {trunks} {
  set block [ord::get_db_block]
  set die [box_microns [$block getDieArea]]
  set die_middle [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]
  set left [expr {[lindex $die 0] + $::trunk_edge}]
  set right [expr {[lindex $die 2] - $::trunk_edge}]

  # trunk table: net, box, kind, edge
  set table {}
  foreach {net_name span kind} $trunks {
    lassign $span y0 y1
    set edge [expr {$y0 < $die_middle ? "south" : "north"}]
    lappend table [list $net_name [list $left $y0 $right $y1] $kind $edge]
  }

  # one Metal5 to TopMetal1 via of the strap's width, taken from the core grid
  set bridge_via {}
  foreach net_name [list $::power_net $::ground_net] {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] && [via_bottom_layer $sbox] eq $::bridge_layer && [via_top_layer $sbox] eq $::trunk_layer} {
          set size [expr {[to_microns [$sbox xMax]] - [to_microns [$sbox xMin]]}]
          if {abs($size - $::strap_width) < 0.01 && $bridge_via eq ""} {
            set bridge_via [$sbox getBlockVia]
            set via_height [expr {[to_microns [$sbox yMax]] - [to_microns [$sbox yMin]]}]
          }
        }
      }
    }
  }
  if {$bridge_via eq ""} {
    error "no Metal5 to TopMetal1 via of width $::strap_width in the core grid"
  }

  # straps: trim, or cut and bridge
  set kept {}
  set lower {}
  set placed {}
  set bridges 0
  foreach net_name [list $::power_net $::ground_net] {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $::trunk_layer} {
          continue
        }
        lassign [box_microns $sbox] x0 y0 x1 y1
        if {$y1 - $y0 < $x1 - $x0} {
          continue
        }
        set shape [$sbox getWireShapeType]
        set new_y0 $y0
        set new_y1 $y1
        set bridge_spans {}
        set tail_spans {}
        foreach trunk $table {
          lassign $trunk trunk_net trunk_box kind edge
          if {$kind ne "inner"} {
            continue
          }
          lassign $trunk_box - inner_y0 - inner_y1
          set outer [lsearch -inline -index 3 [lsearch -all -inline -index 2 $table outer] $edge]
          lassign [lindex $outer 1] - outer_y0 - outer_y1
          if {($edge eq "south" && $y0 > $inner_y1 + $::trunk_gap) || ($edge eq "north" && $y1 < $inner_y0 - $::trunk_gap)} {
            continue
          }
          if {$net_name eq $trunk_net} {
            if {$edge eq "south"} {
              set new_y0 [expr {max($new_y0, $inner_y0)}]
              lappend tail_spans [list $outer_y0 $inner_y1 $inner_y0 $inner_y1]
            } else {
              set new_y1 [expr {min($new_y1, $inner_y1)}]
              lappend tail_spans [list $inner_y0 $outer_y1 $inner_y0 $inner_y1]
            }
          } else {
            if {$edge eq "south"} {
              set new_y0 [expr {$inner_y1 + $::trunk_gap}]
              lappend bridge_spans [list $outer_y0 $outer_y1 $new_y0 [expr {$new_y0 + $::bridge_via_rows * $via_height}]]
            } else {
              set new_y1 [expr {$inner_y0 - $::trunk_gap}]
              lappend bridge_spans [list [expr {$new_y1 - $::bridge_via_rows * $via_height}] $new_y1 $outer_y0 $outer_y1]
            }
          }
        }
        odb::dbSBox_destroy $sbox
        add_rectangle $net $::trunk_layer $x0 $new_y0 $x1 $new_y1 $shape
        lappend kept [list $net_name [list $x0 $new_y0 $x1 $new_y1]]

        # bridge: Metal5 from the outer trunk to the strap end, with vias at both ends
        foreach span $bridge_spans {
          lassign $span low_y0 low_y1 high_y0 high_y1
          if {$low_y0 > $high_y0} {
            lassign [list $high_y0 $high_y1 $low_y0 $low_y1] low_y0 low_y1 high_y0 high_y1
          }
          add_rectangle $net $::bridge_layer $x0 [expr {$low_y0 + 1.0}] $x1 [expr {$high_y1 - 0.5}] STRIPE
          lappend lower [list $net_name [list $x0 [expr {$low_y0 + 1.0}] $x1 [expr {$high_y1 - 0.5}]]]
          set x_middle [expr {($x0 + $x1) / 2.0}]
          foreach {end_y0 end_y1} [list [expr {$low_y0 + 1.0}] [expr {$low_y1 - 1.0}] [expr {$high_y0 + 0.5}] [expr {$high_y1 - 0.5}]] {
            set rows [expr {max(1, int(floor(($end_y1 - $end_y0) / ($via_height + 0.6))))}]
            for {set row 0} {$row < $rows} {incr row} {
              set y [expr {$end_y0 + ($row + 0.5) * ($end_y1 - $end_y0) / $rows}]
              dict lappend placed "$net_name [to_dbu $x_middle]" [add_via $net $bridge_via $x_middle $y]
            }
          }
          incr bridges
        }

        # tail: Metal5 under the inner trunk, joined to it by vias away from the outer trunk
        foreach span $tail_spans {
          lassign $span tail_y0 tail_y1 inner_y0 inner_y1
          add_rectangle $net $::bridge_layer $x0 [expr {$tail_y0 + 1.0}] $x1 [expr {$tail_y1 - 1.0}] STRIPE
          lappend lower [list $net_name [list $x0 [expr {$tail_y0 + 1.0}] $x1 [expr {$tail_y1 - 1.0}]]]
          set x_middle [expr {($x0 + $x1) / 2.0}]
          set rows [expr {int(floor(($inner_y1 - $inner_y0 - 2.0) / ($via_height + 0.6)))}]
          for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$inner_y0 + 1.0 + ($row + 0.5) * ($inner_y1 - $inner_y0 - 2.0) / $rows}]
            dict lappend placed "$net_name [to_dbu $x_middle]" [add_via $net $bridge_via $x_middle $y]
          }
        }
      }
    }
  }

  # trunks
  foreach trunk $table {
    lassign $trunk net_name trunk_box
    lassign $trunk_box x0 y0 x1 y1
    add_rectangle [$block findNet $net_name] $::trunk_layer $x0 $y0 $x1 $y1 RING
    lappend kept [list $net_name $trunk_box]
  }

  # A stack whose TopMetal1 plate no longer lies under wire of its own net loses its top via, and the
  # rest of it too unless it lands on a Metal5 tail or bridge of its own net. A rail stack's top via
  # that overlaps or crowds a bridge or tail via goes as well, because the two cuts short.
  set cut_spacing [to_microns [[[[ord::get_db_tech] findLayer $::trunk_layer] getLowerLayer] getSpacing]]
  set removed 0
  foreach net_name [list $::power_net $::ground_net] {
    set stale {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach sbox [$wire getWires] {
        if {![$sbox isVia] || [via_top_layer $sbox] ne $::trunk_layer} {
          continue
        }
        set via_box [box_microns $sbox]
        set covered 0
        foreach shape $kept {
          if {[lindex $shape 0] eq $net_name && [inside $via_box [lindex $shape 1]]} {
            set covered 1
            break
          }
        }
        set column "$net_name [$sbox xCenter]"
        if {$covered && [dict exists $placed $column] && [lsearch -exact [dict get $placed $column] $via_box] < 0} {
          lassign $via_box x0 y0 x1 y1
          set grown [list $x0 [expr {$y0 - $cut_spacing}] $x1 [expr {$y1 + $cut_spacing}]]
          foreach new_box [dict get $placed $column] {
            if {[overlaps $grown $new_box]} {
              set covered 0
              break
            }
          }
        }
        if {!$covered} {
          set landed 0
          foreach shape $lower {
            if {[lindex $shape 0] eq $net_name && [inside $via_box [lindex $shape 1]]} {
              set landed 1
              break
            }
          }
          dict set stale [$sbox xCenter],[$sbox yCenter] $landed
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] && [dict exists $stale [$sbox xCenter],[$sbox yCenter]]} {
          if {![dict get $stale [$sbox xCenter],[$sbox yCenter]]} {
            odb::dbSBox_destroy $sbox
            incr removed
          }
        }
      }
    }
  }
  set trimmed [trim_supply_pins $kept]
  puts "trunks: [llength $table], bridges: $bridges, stale vias removed: $removed, pins trimmed: $trimmed"
}

# The grid builder draws each strap's pin over the full strap. Where the strap was cut back from a trunk
# of the other net, the pin is cut back with it, or it shorts to that trunk and overhangs its own metal.
proc trim_supply_pins {shapes} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach net_name [list $::power_net $::ground_net] {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set changed 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pin_box [box_microns $box]
        lassign $pin_box x0 y0 x1 y1
        set pieces {}
        if {[$layer getName] eq $::trunk_layer} {
          foreach shape $shapes {
            lassign $shape shape_net shape_box
            lassign $shape_box shape_x0 shape_y0 shape_x1 shape_y1
            if {$shape_net ne $net_name || $shape_x0 != $x0 || $shape_x1 != $x1 || ![overlaps $pin_box $shape_box]} {
              continue
            }
            if {$shape_y0 <= $y0 && $shape_y1 >= $y1} {
              set pieces {}
              break
            }
            lappend pieces [list $x0 [expr {max($y0, $shape_y0)}] $x1 [expr {min($y1, $shape_y1)}]]
          }
        }
        if {[llength $pieces] == 0} {
          lappend boxes [list $layer $pin_box]
        } else {
          foreach piece $pieces {
            lappend boxes [list $layer $piece]
          }
          set changed 1
          incr trimmed
        }
      }
      if {!$changed} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set new_pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer pin_box
        lassign $pin_box x0 y0 x1 y1
        odb::dbBox_create $new_pin $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
      }
      $new_pin setPlacementStatus $status
    }
  }
  return $trimmed
}

proc write_power_sources {file_name fractions} {
  set block [ord::get_db_block]
  lassign [box_microns [$block getDieArea]] die_x0 - die_x1 -
  set sources {}
  foreach net_name [list $::power_net $::ground_net] {
    set points {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
          continue
        }
        set y [to_microns [$sbox yCenter]]
        foreach fraction $fractions {
          set x [expr {round(($die_x0 + $fraction * ($die_x1 - $die_x0)) * 100) / 100.0}]
          lappend points [format {["%s", %.2f, %.2f]} $::trunk_layer $x $y]
        }
      }
    }
    dict set sources $net_name $points
  }
  set out [open $file_name w]
  puts $out {[power]}
  foreach net_name [dict keys $sources] {
    puts $out "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
  }
  close $out
  puts "power sources written to $file_name"
}

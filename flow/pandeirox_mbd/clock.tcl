set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set trunk_buffer sg13g2_buf_16
set macro_clock_buffer sg13g2_buf_8
# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set macro_clock_lead 0.3
set macro_buffer_delay 0.12
set macro_clock_reach 400.0
set tap_count 4
set clock_gate_cell sg13g2_slgcp_1

set block [ord::get_db_block]
set core [box_microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]

# channel from the bank rows
set channel_bottom $core_bottom
set channel_top $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_macro} {
    continue
  }
  lassign [box_microns [$inst getBBox]] - y0 - y1
  if {[regexp {u_bank([4-7])[./]u_macro$} [$inst getName]]} {
    set channel_bottom [expr {max($channel_bottom, $y1)}]
  } else {
    set channel_top [expr {min($channel_top, $y0)}]
  }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]

proc clock_buffer {name x y} {
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  set x [expr {round(($x - [to_microns [$master getWidth]] / 2.0) / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

proc clock_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    [$load findITerm A] connect $net
  }
  return $net
}

# Macro clock pins leave the tree and are hung on an earlier point once it stands.
set clock_port_net [$block findNet clk]
set macro_clock_pins {}
foreach pin [$clock_port_net getITerms] {
  if {[[$pin getInst] isBlock]} {
    dict lappend macro_clock_pins [[$pin getInst] getName] [[$pin getMTerm] getName]
    $pin disconnect
  }
}

# trunk north from the pin, spine east and west along the channel, taps along the spine
set clock_pin_x [lindex [box_microns [[$block findBTerm clk] getBBox]] 0]
set root [clock_buffer clock_root $clock_pin_x [expr {$core_bottom + 4 * $row_height}]]
set trunk [clock_buffer clock_trunk $clock_pin_x $channel_middle]
set quarter [expr {$core_width / $tap_count}]
set spine_west [clock_buffer clock_spine_west [expr {$core_left + $quarter}] $channel_middle]
set spine_east [clock_buffer clock_spine_east [expr {$core_right - $quarter}] $channel_middle]
set taps {}
for {set index 0} {$index < $tap_count} {incr index} {
  lappend taps [clock_buffer clock_tap$index [expr {$core_left + ($index + 0.5) * $quarter}] $channel_middle]
}

# sinks to the tap of their quarter
set tap_loads [lrepeat $tap_count {}]
foreach pin [$clock_port_net getITerms] {
  set inst [$pin getInst]
  set index [expr {int(([to_microns [lindex [$inst getLocation] 0]] - $core_left) / $quarter)}]
  set index [expr {min(max($index, 0), $tap_count - 1)}]
  lset tap_loads $index [concat [lindex $tap_loads $index] [list $pin]]
}
set trunk_nets [list $clock_port_net]
lappend trunk_nets [clock_net clock_trunk $root [list $trunk]]
lappend trunk_nets [clock_net clock_spine $trunk [list $spine_west $spine_east]]
set half [expr {$tap_count / 2}]
lappend trunk_nets [clock_net clock_spine_west $spine_west [lrange $taps 0 [expr {$half - 1}]]]
lappend trunk_nets [clock_net clock_spine_east $spine_east [lrange $taps $half end]]
for {set index 0} {$index < $tap_count} {incr index} {
  set net [odb::dbNet_create $block clock_tap$index]
  $net setSigType CLOCK
  [[lindex $taps $index] findITerm X] connect $net
  foreach pin [lindex $tap_loads $index] {
    $pin disconnect
    $pin connect $net
  }
}
[$root findITerm A] connect $clock_port_net

# trunk and spine on the upper layers at double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}


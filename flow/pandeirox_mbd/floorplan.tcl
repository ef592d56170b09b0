set utilization 0.56
# Timing-driven placement and design repair added 9% of cell area on the first full netlist, so the
# core is sized for the cell area after placement.
set placement_growth 0.09
set aspect 4.0
# The margins are whole numbers of sites and rows, so that cell pins stay on the routing tracks.
set die_margin_x 10.08
set die_margin_y 11.34
set halo 10.0
set north_band 80.0
set south_band_share 0.24
set bank_gap 80.0
set store_gap 20.0
set store_middle_gap 400.0

set block [ord::get_db_block]

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan flops are swapped after the floorplan, so their extra area is counted here.
set twin_growth 0.0
foreach inst [scan_candidates] {
  set plain [$inst getMaster]
  set twin [[ord::get_db] findMaster [dict get $scan_twin [$plain getName]]]
  set twin_growth [expr {$twin_growth + [to_microns [expr {[$twin getWidth] - [$plain getWidth]}]] * [to_microns [$plain getHeight]]}]
}
set cell_area [expr {$cell_area + $twin_growth}]
puts [format "cell area %.0f um2 (scan twins %.0f), macro area %.0f um2" $cell_area $twin_growth $macro_area]
if {[info exists ::env(PNR_CELL_AREA)] && $::env(PNR_CELL_AREA) ne ""} {
  set cell_area $::env(PNR_CELL_AREA)
  puts "outline sized for a given cell area of $cell_area um2"
}

# outline
set core_area [expr {($cell_area * (1.0 + $placement_growth) + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
set core_left $die_margin_x
set core_bottom $die_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $die_margin_x}]
set die_top [expr {$core_top + $die_margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_right $die_top]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_block_tracks

# macro sizes
set bank_master [[ord::get_db] findMaster $bank_macro]
set bank_width [to_microns [$bank_master getWidth]]
set bank_height [to_microns [$bank_master getHeight]]
set store_master [[ord::get_db] findMaster $store_macro]
set store_width [to_microns [$store_master getWidth]]
set store_height [to_microns [$store_master getHeight]]

# bands from south
set logic_height [expr {$core_height - $store_height - 2 * $bank_height - $north_band}]
set south_band [expr {$south_band_share * $logic_height}]
set channel [expr {$logic_height - $south_band}]
set bank_south_y [expr {$core_bottom + ceil(($store_height + $south_band) / $row_height) * $row_height}]
set bank_north_y [expr {$core_bottom + floor(($core_height - $north_band - $bank_height) / $row_height) * $row_height}]
set channel_bottom [expr {$bank_south_y + $bank_height}]
set channel_top $bank_north_y
puts [format "south band %.1f um, channel %.1f um, north band %.1f um" \
  [expr {$bank_south_y - $core_bottom - $store_height}] \
  [expr {$channel_top - $channel_bottom}] \
  [expr {$core_top - $bank_north_y - $bank_height}]]

proc snap_x {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

# macros by name
set middle [expr {($core_left + $core_right) / 2.0}]
set bank_row_width [expr {4 * $bank_width + 3 * $bank_gap}]
set bank_row_left [snap_x [expr {$middle - $bank_row_width / 2.0}]]
set store_group_width [expr {4 * $store_width + 3 * $store_gap}]
set store_west_left [snap_x [expr {$middle - $store_middle_gap / 2.0 - $store_group_width}]]
set store_east_left [snap_x [expr {$middle + $store_middle_gap / 2.0}]]
set store_pitch [snap_x [expr {$store_width + $store_gap}]]
set bank_pitch [snap_x [expr {$bank_width + $bank_gap}]]

set placed_banks 0
set placed_stores 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $bank_macro} {
    if {![regexp {u_bank(\d+)[./]u_macro$} $name -> index]} {
      error "bank macro $name has no bank number in its name"
    }
    if {$index < 4} {
      set x [expr {$bank_row_left + $index * $bank_pitch}]
      place_macro -macro_name $name -location [list $x $bank_north_y] -orientation R0 -exact
    } else {
      set x [expr {$bank_row_left + ($index - 4) * $bank_pitch}]
      place_macro -macro_name $name -location [list $x $bank_south_y] -orientation MX -exact
    }
    incr placed_banks
  } elseif {$master eq $store_macro} {
    if {![regexp {u_store(\d+)[./]u_macro$} $name -> index]} {
      error "store macro $name has no store number in its name"
    }
    if {$index < 4} {
      set x [expr {$store_west_left + $index * $store_pitch}]
    } else {
      set x [expr {$store_east_left + ($index - 4) * $store_pitch}]
    }
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX -exact
    incr placed_stores
  }
}
if {$placed_banks != 8 || $placed_stores != 8} {
  error "placed $placed_banks banks and $placed_stores stores, expected 8 of each"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set margin [to_dbu $halo]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

# halos as cut rows
cut_rows -halo_width_x $halo -halo_width_y $halo

# bank gaps kept as routing channels
foreach row_y [list $bank_south_y $bank_north_y] {
  for {set gap 0} {$gap < 3} {incr gap} {
    set gap_left [expr {$bank_row_left + $gap * $bank_pitch + $bank_width}]
    set gap_right [expr {$bank_row_left + ($gap + 1) * $bank_pitch}]
    create_blockage -soft -region [list $gap_left $row_y $gap_right [expr {$row_y + $bank_height}]]
  }
}

# pins
proc spread_pins {ports edge from to layer} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$edge in {south north}} {
    set pitch $::track_pitch_x
  } else {
    set pitch $::track_pitch_y
  }
  set step [expr {max(floor(($to - $from) / $count / $pitch), 2) * $pitch}]
  set first [expr {ceil((($from + $to) / 2.0 - $step * ($count - 1) / 2.0) / $pitch) * $pitch}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $::die_top]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# clock and reset in the middle of the south edge, the ingress stream either side of them
set south_clock [port_list {clk rst_n}]
spread_pins $south_clock south [expr {$middle - 4}] [expr {$middle + 4}] $pin_layer_vertical
set south_west {}
set south_east {}
foreach port [port_list {in_valid in_first in_last in_ready in_data*}] {
  if {[regexp {in_data\[(\d+)\]} $port -> bit] && $bit >= 32} {
    lappend south_east $port
  } else {
    lappend south_west $port
  }
}
spread_pins $south_west south [expr {$middle - $store_middle_gap / 2.0 + $halo}] [expr {$middle - 10}] $pin_layer_vertical
spread_pins $south_east south [expr {$middle + 10}] [expr {$middle + $store_middle_gap / 2.0 - $halo}] $pin_layer_vertical

# egress stream in the middle of the north edge
spread_pins [port_list {out_valid out_last out_ready out_data*}] north [expr {$middle - 200}] [expr {$middle + 200}] $pin_layer_vertical

# tap in the middle of the west edge, scan ports spread over the rest of it
set west_middle [expr {($core_bottom + $core_top) / 2.0}]
spread_pins [port_list {tck trst_n tms tdi tdo scan_en}] west [expr {$west_middle - 20}] [expr {$west_middle + 20}] $pin_layer_horizontal
spread_pins [port_list {scan_in*}] west [expr {$core_bottom + 40}] [expr {$west_middle - 40}] $pin_layer_horizontal
spread_pins [port_list {scan_out*}] west [expr {$west_middle + 40}] [expr {$core_top - 40}] $pin_layer_horizontal

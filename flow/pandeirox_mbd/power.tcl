set rail_width 0.44
set strap_width 8.0
set strap_pitch 100.0
set strap_offset 30.0
set mesh_width 1.0
set macro_mesh_width 2.2
# Metal5 straps over cells run midway between two rails, clear of the via stacks from Metal1 to
# TopMetal1. At 1.6 um or wider they crowd those stacks and the grid builder leaves rails unconnected.
set mesh_pitch_rows 14
set mesh_spacing_rows 7
set mesh_offset_rows 11.5
set macro_mesh_pitch 20.0
set trunk_width 16.0
set trunk_spacing 4.0
set trunk_edge 1.0
# Metal5 stays clear of the strip under the trunks, where the bridges run.
set trunk_clearance 40.0

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [to_microns [$die yMax]]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

# supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
set mesh_pitch [expr {$mesh_pitch_rows * $row_height}]
set mesh_offset [expr {$mesh_offset_rows * $row_height - $mesh_width / 2.0}]
set mesh_spacing [expr {$mesh_spacing_rows * $row_height - $mesh_width}]
set mesh_count [expr {int(floor(($core_height - $trunk_clearance - ($mesh_offset_rows + $mesh_spacing_rows) * $row_height) / $mesh_pitch)) + 1}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $mesh_offset -number_of_straps $mesh_count -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids: Metal5 across the upright Metal4 supply pins
define_pdn_grid -name banks -macro -cells $bank_macro -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $macro_mesh_width -pitch $macro_mesh_pitch -offset 10
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

set store_offset [expr {$trunk_clearance + $trunk_edge - $core_bottom + 10}]
define_pdn_grid -name stores -macro -cells $store_macro -grid_over_boundary
add_pdn_stripe -grid stores -layer Metal5 -width $macro_mesh_width -pitch $macro_mesh_pitch -offset $store_offset
add_pdn_connect -grid stores -layers {Metal4 Metal5}
add_pdn_connect -grid stores -layers {Metal5 TopMetal1}

pdngen

# edge trunks
source [file join $lib_dir trunks.tcl]
set outer_south [list $trunk_edge [expr {$trunk_edge + $trunk_width}]]
set inner_south [list [expr {$trunk_edge + $trunk_width + $trunk_spacing}] [expr {$trunk_edge + 2 * $trunk_width + $trunk_spacing}]]
set outer_north [list [expr {$die_top - $trunk_edge - $trunk_width}] [expr {$die_top - $trunk_edge}]]
set inner_north [list [expr {$die_top - $trunk_edge - 2 * $trunk_width - $trunk_spacing}] [expr {$die_top - $trunk_edge - $trunk_width - $trunk_spacing}]]
build_trunks [list \
  $power_net $outer_south outer \
  $ground_net $inner_south inner \
  $power_net $outer_north outer \
  $ground_net $inner_north inner]

# feed points of the chip's TopMetal2 taps
write_power_sources $pnr_dir/power_sources.toml {0.1667 0.5 0.8333}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $sram_ref/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# A picture without an explicit area is not written, so the die is given.
set area [box_microns [[ord::get_db_block] getDieArea]]
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  set area $::env(LAYOUT_AREA)
}
set width 1200
if {[info exists ::env(LAYOUT_WIDTH)] && $::env(LAYOUT_WIDTH) ne ""} {
  set width $::env(LAYOUT_WIDTH)
}

# cells and macros
# Fill and the other physical-only cells are left out, or they cover the whole core. The module view
# paints each logic cell solid, because the viewer draws nothing of a cell smaller than a pixel.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Module view" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width $width $::env(LAYOUT_PNG)

if {![info exists ::env(LAYOUT_GRID)] || $::env(LAYOUT_GRID) eq ""} {
  return
}

# supply grid on black
# The viewer paints cells over all wiring, so the grid and the clock trunk are drawn on their own and
# laid over the cells afterwards. The trunks along the long edges show only as supply pins.
set layers {Metal5 TopMetal1}
if {[info exists ::env(LAYOUT_LAYERS)] && $::env(LAYOUT_LAYERS) ne ""} {
  set layers $::env(LAYOUT_LAYERS)
}
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -width $width $::env(LAYOUT_GRID)

if {![info exists ::env(LAYOUT_CLOCK)] || $::env(LAYOUT_CLOCK) eq ""} {
  return
}

# clock trunk on black
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
foreach pattern $::env(LAYOUT_HIGHLIGHT) {
  select -type Net -name $pattern -highlight 2
}
save_image -area $area -width $width $::env(LAYOUT_CLOCK)

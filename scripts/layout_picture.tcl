source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $sram_ref/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible true
if {[info exists ::env(LAYOUT_LAYERS)] && $::env(LAYOUT_LAYERS) ne ""} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(LAYOUT_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/Signal" visible [expr {![info exists ::env(LAYOUT_NO_SIGNALS)]}]

set resolution 2.5
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}
# A picture without an explicit area is not written, so the die is given.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  set area $::env(LAYOUT_AREA)
}
save_image -area $area -resolution $resolution $::env(LAYOUT_PNG)

# common.tcl makes its layout folder's reports folder, so PNR_DIR must name the layout being handed off.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

set layout_dir [file normalize $::env(HANDOFF_PNR_DIR)]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir $handoff_dir/work
file mkdir $work_dir

# views
set spef_file $handoff_dir/$top.spef
if {[info exists ::env(HANDOFF_SPEF_FILE)] && $::env(HANDOFF_SPEF_FILE) ne ""} {
  set spef_file [file normalize $::env(HANDOFF_SPEF_FILE)]
}
set netlist_file $handoff_dir/$top.v
set physical_netlist_file $handoff_dir/${top}_physical.v
set lef_file $handoff_dir/$top.lef
set chain_file $handoff_dir/${top}_chains.txt
set physical_cells [concat $filler_cells $decap_cells sg13g2_antennanp]

# The typical corner serves the timing views alone, so the flow's setup does not name it.
set corner_cell_lib(typ) $cell_ref/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set corner_macro_suffix(typ) typ_1p20V_25C

proc sdc_view {mode} {
  return $::handoff_dir/sdc/${::top}_$mode.sdc
}

proc liberty_view {corner} {
  return $::handoff_dir/${::top}_$corner.lib
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef $::sram_ref/lef/$macro.lef
  }
}

proc read_corner {corner} {
  read_liberty $::corner_cell_lib($corner)
  foreach macro $::macros {
    read_liberty $::sram_ref/lib/${macro}_$::corner_macro_suffix($corner).lib
  }
}

proc read_layout {} {
  read_db $::layout_dir/final.odb
}

# the chip's tap points on the supply trunks, as the sign-off configuration gives them: net, layer, x, y
proc power_sources {} {
  set handle [open $::flow_root/signoff/pandeirox_mbd.toml]
  set sources {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^sources\.(\w+) *= *(.*)$} $line -> net_name points]} {
      foreach {- layer x y} [regexp -all -inline {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $points] {
        lappend sources [list $net_name $layer $x $y]
      }
    }
  }
  close $handle
  return $sources
}

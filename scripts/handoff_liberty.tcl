source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
read_physical
read_corner $corner
read_layout
read_spef $spef_file

# The model is written from the func constraints as handed off, less two kinds of line. The model
# would count a driving cell into every arc, so the drivers go. The scan ports are freed from their
# case analysis, so that the model holds their arcs too.
set handle [open [sdc_view func]]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle
set kept {}
foreach line $lines {
  if {[string match set_driving_cell* $line] || [regexp {^set_case_analysis .*get_ports \{scan_} $line]} {
    continue
  }
  lappend kept $line
}
set model_sdc $work_dir/model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $model_sdc

write_timing_model -library_name ${top}_$corner -cell_name $top [liberty_view $corner]

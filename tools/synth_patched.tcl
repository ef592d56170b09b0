# The block's synthesis script, run on a patched copy of the sources: SYNTH_DESIGN names that copy's
# design.json, whose file paths count from the project's root as the block's do. SYNTH_LIKE, where set,
# names the choices file of the 1.0 synthesis (tools/synth_choices.tcl). Nothing else differs.
set script [file join [file dirname [file normalize [info script]]] synth.tcl]
set handle [open $script]
set text [read $handle]
close $handle

set from {[open $root/design.json]}
if {[string first $from $text] < 0} {
  error "synth.tcl no longer opens \$root/design.json, so the patched design cannot be put in its place"
}
# With SYNTH_LIKE, operators are built as the run that wrote that report_choices file built them.
set map [list $from {[open [file normalize $::env(SYNTH_DESIGN)]]}]
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set call {synthesize -effort high -stages $synth_dir/stages}
  if {[string first $call $text] < 0} {
    error "synth.tcl no longer calls '$call', so -like cannot be added to it"
  }
  lappend map $call "$call -like [file normalize $::env(SYNTH_LIKE)]"
}
info script $script
eval [string map $map $text]

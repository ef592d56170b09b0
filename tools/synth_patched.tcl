# The block's synthesis script, run on a patched copy of the sources: SYNTH_DESIGN names that copy's
# design.json, whose file paths count from the project's root as the block's do. Nothing else differs.
set script [file join [file dirname [file normalize [info script]]] synth.tcl]
set handle [open $script]
set text [read $handle]
close $handle

set from {[open $root/design.json]}
if {[string first $from $text] < 0} {
  error "synth.tcl no longer opens \$root/design.json, so the patched design cannot be put in its place"
}
info script $script
eval [string map [list $from {[open [file normalize $::env(SYNTH_DESIGN)]]}] $text]

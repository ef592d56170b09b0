# The block's synthesis script, run once more on the unpatched sources, which then writes how it built
# each operator and which polarity each register took (report_choices). gatesyn gives the same netlist
# byte for byte from the same inputs, and make checks that this run's netlist equals the 1.0 netlist, so
# the file describes the netlist that the 1.0 layout holds. The patched synthesis reads it (-like), so
# that logic the patch does not touch is built as 1.0 built it.
set script [file join [file dirname [file normalize [info script]]] synth.tcl]
source $script
report_choices > $synth_dir/choices.txt

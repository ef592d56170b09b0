source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set side $::env(HANDOFF_SIDE)
read_corner slow

# Both sides take the mode's constraints with every port delay counted from the clock port, because
# the model has no register pin to count from. The model side also drops every line that names an
# inner object, since the model has none.
set handle [open [sdc_view $mode]]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle
set kept {}
foreach line $lines {
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  if {$side eq "model" && [regexp {get_(pins|cells|nets)} $line]} {
    continue
  }
  lappend kept $line
}
set context_sdc $work_dir/context_${mode}_$side.sdc
set handle [open $context_sdc w]
puts $handle [join $kept \n]
close $handle

if {$side eq "flat"} {
  read_verilog $physical_netlist_file
  link_design $top
  read_spef $spef_file
} else {
  read_liberty [liberty_view slow]

  # the block in its place, each port wired to a chip port of the same name
  set handle [open $netlist_file]
  set ports {}
  while {[gets $handle line] >= 0 && ![string match *wire* $line]} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    }
  }
  close $handle
  set context_netlist $work_dir/context.v
  set handle [open $context_netlist w]
  puts $handle "module ${top}_context ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $handle "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
  }
  puts $handle "  $top u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $context_netlist
  link_design ${top}_context
}
read_sdc $context_sdc

# worst setup and hold slack of each port, with the load on its net inside the block
set handle [open $work_dir/ports_${mode}_$side.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set load -
  if {$side eq "flat"} {
    with_output_to_variable text {report_net -digits 4 [get_nets -of_objects $port]}
    regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load
  }
  puts $handle [list $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min] $load]
}
close $handle

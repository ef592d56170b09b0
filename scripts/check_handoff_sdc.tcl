source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set view [sdc_view $mode]

# a fresh session with the views alone and the kit's libraries
read_libraries
read_verilog $physical_netlist_file
link_design $top
read_spef $spef_file

set misses 0
proc result {name pass detail} {
  global misses mode
  puts [format "%-5s %-8s %-18s %s" [expr {$pass ? "pass" : "MISS"}] $mode $name $detail]
  if {!$pass} {
    incr misses
  }
}

# plain commands and numbers only, so that nothing outside the view is needed
proc commands_of {file} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}
set queries {get_ports get_pins get_clocks get_cells get_nets list all_inputs all_outputs all_clocks}
set faults {}
set lines [commands_of $view]
foreach line $lines {
  regsub -all {\{[^\}]*\}} $line {} bare
  set words [regexp -all -inline {\[(\w+)} $bare]
  foreach {- word} $words {
    if {$word ni $queries} {
      lappend faults "\[$word\] in: [string range $line 0 60]"
    }
  }
  if {[string first "\$" $bare] >= 0 || [regexp {^\s*(source|set|proc|if|foreach)\s} $bare]} {
    lappend faults "script in: [string range $line 0 60]"
  }
}
result "plain commands" [expr {[llength $faults] == 0 && [llength $lines] > 0}] \
  [expr {[llength $faults] == 0 ? "[llength $lines] commands" : [join [lrange $faults 0 3] {; }]}]

set loaded [expr {![catch {read_sdc $view} message]}]
result "loads" $loaded [expr {$loaded ? [file tail $view] : $message}]

# The view written back from this session must hold every command of the view, so that no clock,
# port delay or exception was dropped on the way in.
set reread $work_dir/reread_$mode.sdc
write_sdc -digits 4 $reread
set original [lsort [commands_of $view]]
set again [lsort [commands_of $reread]]
set lost {}
foreach line $original {
  if {$line ni $again} {
    lappend lost $line
  }
}
set gained {}
foreach line $again {
  if {$line ni $original} {
    lappend gained $line
  }
}
result "same constraints" [expr {$loaded && [llength $lost] == 0 && [llength $gained] == 0}] \
  [expr {[llength $lost] + [llength $gained] == 0 ? "[llength [lsearch -all $original create_clock*]] clocks, [llength [lsearch -all -regexp $original {^set_(input|output)_delay}]] port delays read back unchanged" : "lost: [lrange $lost 0 1] gained: [lrange $gained 0 1]"}]

if {$misses > 0} {
  puts "constraints check $mode: $misses misses"
  exit 1
}
puts "constraints check $mode: all pass"

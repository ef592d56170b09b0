# The model holds each port's net as a lumped load, so the driver outside sees the whole wire at once
# and its delay grows with that wire. The tolerance has a fixed part and a part per pF of port load.
set tolerance_ns 0.05
set tolerance_ns_per_pf 0.25
set work_dir [lindex $argv 0]
set report [lindex $argv 1]
set modes [lrange $argv 2 end]

proc read_ports {file} {
  set values {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    dict set values [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $values
}

proc shown {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set misses 0
set rows {}
foreach mode $modes {
  set flat [read_ports $work_dir/ports_${mode}_flat.txt]
  set model [read_ports $work_dir/ports_${mode}_model.txt]

  # ports under a bound that ignores clock latency, which no arc against the clock pin can carry
  set unbound {}
  set handle [open $work_dir/context_${mode}_flat.sdc]
  foreach line [split [read $handle] \n] {
    if {[string match "set_max_delay*-ignore_clock_latency*" $line]} {
      lappend unbound {*}[regexp -all -inline {get_ports \{[^\}]+\}} $line]
    }
  }
  close $handle
  set unbound [lmap item $unbound {string range $item 11 end-1}]

  if {[dict size $flat] == 0 || [dict size $flat] != [dict size $model]} {
    puts "timing compare: $mode has [dict size $flat] ports flat and [dict size $model] in the model"
    incr misses
  }
  foreach name [lsort -dictionary [dict keys $flat]] {
    lassign [dict get $flat $name] direction flat_max flat_min load
    if {![dict exists $model $name]} {
      lappend rows [list $mode $name all - - - - MISS "absent from the model"]
      incr misses
      continue
    }
    lassign [dict get $model $name] - model_max model_min
    set checks [expr {$direction eq "input" ? {setup hold} : {output_max output_min}}]
    set limit [expr {$tolerance_ns + $tolerance_ns_per_pf * $load}]
    foreach check $checks flat_value [list $flat_max $flat_min] model_value [list $model_max $model_min] {
      set flat_text [shown $flat_value]
      set model_text [shown $model_value]
      if {$flat_text eq "none" && $model_text eq "none"} {
        continue
      }
      if {$name in $unbound} {
        lappend rows [list $mode $name $check $flat_text $model_text - [format %.3f $limit] "not judged" "bound ignores clock latency"]
        continue
      }
      if {$flat_text eq "none" || $model_text eq "none"} {
        lappend rows [list $mode $name $check $flat_text $model_text - [format %.3f $limit] MISS "path on one side only"]
        incr misses
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      set verdict [expr {abs($difference) <= $limit ? "pass" : "MISS"}]
      if {$verdict eq "MISS"} {
        incr misses
      }
      lappend rows [list $mode $name $check $flat_text $model_text [format %+.3f $difference] [format %.3f $limit] $verdict ""]
    }
  }
}

set handle [open $report w]
puts $handle "Worst slack of each port at the slow corner, flat from the routed netlist and its parasitics"
puts $handle "against the block's timing model in its place, under the same constraints (ns). Port delays"
puts $handle "count from the clock port here, not from the mean register clock, so these are no sign-off"
puts $handle "slacks. Both sides share every other term, so a difference is the difference of the port's"
puts $handle "arc: setup or hold of an input, clock to output of an output."
puts $handle "Tolerance: $tolerance_ns ns plus $tolerance_ns_per_pf ns per pF of load on the port's net."
puts $handle ""
puts $handle [format "%-8s %-14s %-10s %9s %9s %9s %9s  %s" mode port check flat model difference tolerance verdict]
foreach row $rows {
  lassign $row mode name check flat_text model_text difference limit verdict reason
  puts $handle [string trimright [format "%-8s %-14s %-10s %9s %9s %9s %9s  %s %s" $mode $name $check $flat_text $model_text $difference $limit $verdict $reason]]
}

# largest differences among the judged rows
set judged {}
foreach row $rows {
  if {[lindex $row 7] in {pass MISS} && [lindex $row 5] ne "-"} {
    lappend judged [list [expr {abs([lindex $row 5])}] $row]
  }
}
puts $handle ""
puts $handle "largest differences"
foreach item [lrange [lsort -real -decreasing -index 0 $judged] 0 9] {
  lassign [lindex $item 1] mode name check flat_text model_text difference limit verdict
  puts $handle [format "%-8s %-14s %-10s %9s %9s %9s %9s  %s" $mode $name $check $flat_text $model_text $difference $limit $verdict]
}
puts $handle ""
set judged_count [llength $judged]
if {$misses > 0 || $judged_count == 0} {
  puts $handle "timing compare: $misses misses in $judged_count judged rows"
  close $handle
  puts "timing compare: $misses misses in $judged_count judged rows, see $report"
  exit 1
}
puts $handle "timing compare: all $judged_count judged rows within tolerance"
close $handle
puts "timing compare: all $judged_count judged rows within tolerance, see $report"

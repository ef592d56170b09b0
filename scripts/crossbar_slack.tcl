source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

read_stage 4_place
estimate_parasitics -placement

proc worst_between {title from to} {
  set from_cells [get_cells -quiet -regexp $from]
  set to_cells [get_cells -quiet -regexp $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    error "$title: no cells match $from or $to"
  }
  with_output_to_variable text {report_checks -path_delay max -from $from_cells -to $to_cells -format end -digits 3}
  if {![regexp {(-?[0-9.]+) +\((MET|VIOLATED)\)} $text -> slack]} {
    error "$title: no path found"
  }
  puts [format "%-40s %8.3f ns  (%d to %d cells)" $title $slack [llength $from_cells] [llength $to_cells]]
}

# worst setup slack by crossing, slow corner
worst_between "bank read data to lane inputs" {u_engine\.u_banks\.g_bank\[\d+\]\.read_data.*} {u_engine\.u_read_crossbar\.(lower|upper)\[.*}
worst_between "lane inputs to lanes" {u_engine\.u_read_crossbar\.(lower|upper)\[.*} {u_engine\.g_lane.*}
worst_between "lane outputs to write crossbar" {u_engine\.g_lane\[\d+\]\.u_lane\.(lower|upper)_out.*} {u_engine\.u_write_crossbar\..*}
worst_between "write crossbar to bank write registers" {u_engine\.u_write_crossbar\.g_slot.*} {u_engine\.u_banks\.g_bank.*}
worst_between "ingress" {u_ingress\..*} {u_ingress\..*}
worst_between "ingress to store" {u_ingress\..*} {u_store\..*}

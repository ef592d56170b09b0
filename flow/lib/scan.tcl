source [file join [file dirname [info script]] common.tcl]

read_stage 2_power

# Each flop of the scan clock becomes its scan twin. SCE follows the scan enable port, and SCD is looped
# to the flop's own Q until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set flop [odb::dbInst_create $block $twin $name.scan]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$flop findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $flop rename $name
  [$flop findITerm SCE] connect $scan_enable_net
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  incr swapped
}
puts "scan flops: $swapped"

set plain_flops 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    puts "plain flop kept: [$inst getName]"
    incr plain_flops
  }
}
puts "plain flops kept: $plain_flops"

global_connect
write_stage 3_scan

source /opt/signoff/sdc.tcl

set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift capture bist tap}} {
  error "SIGNOFF_MODE is $timing_mode, not one of func, shift, capture, bist, tap"
}

set constraints_dir [file dirname [file normalize [info script]]]

# clocks
source $constraints_dir/clk.sdc
source $constraints_dir/tck.sdc

# mode bits as the core sees them, behind their synchronizers
set test_mode_bit [get_pins {u_test_control.u_test_mode_sync.stage2*/Q}]
set bist_mode_bit [get_pins {u_test_control.u_bist_mode_sync.stage2*/Q}]

switch $timing_mode {
  func {
    # functional mode with the mode register cleared and scan enable low
    set_case_analysis 0 $test_mode_bit
    set_case_analysis 0 $bist_mode_bit
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift with test mode on and scan enable left free, so that its tree is timed
    set_case_analysis 1 $test_mode_bit
    set_case_analysis 0 $bist_mode_bit
  }
  capture {
    # scan capture with test mode on and scan enable low
    set_case_analysis 1 $test_mode_bit
    set_case_analysis 0 $bist_mode_bit
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # memory BIST with bist mode on, test mode off and scan enable low
    set_case_analysis 0 $test_mode_bit
    set_case_analysis 1 $bist_mode_bit
    set_case_analysis 0 [get_ports scan_en]
  }
  tap {
    # TAP access leaves both mode bits free, so scan enable alone is held low
    set_case_analysis 0 [get_ports scan_en]
  }
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {in_ready out_valid out_last out_data[*]}]
set_load 0.050 [get_ports {tdo scan_out[*]}]

# interfaces
source $constraints_dir/ingress.sdc
source $constraints_dir/egress.sdc
source $constraints_dir/tap.sdc
source $constraints_dir/scan.sdc

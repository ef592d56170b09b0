set top pandeirox_mbd
set block_dir [file dirname [file normalize [info script]]]
set flow_root [file dirname [file dirname $block_dir]]

# design inputs
set netlist $flow_root/build/synth/pandeirox_mbd.v
if {[info exists ::env(PNR_NETLIST)] && $::env(PNR_NETLIST) ne ""} {
  set netlist [file normalize $::env(PNR_NETLIST)]
}
set sdc_file $flow_root/constraints/pandeirox_mbd.sdc
set sdc_dir /opt/signoff
set timing_mode func

set pnr_dir $flow_root/build/pnr
if {[info exists ::env(PNR_DIR)] && $::env(PNR_DIR) ne ""} {
  set pnr_dir [file normalize $::env(PNR_DIR)]
}

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_ref $kit/libs.ref/sg13g2_stdcell
set sram_ref $kit/libs.ref/sg13g2_sram
# Sign-off reads the flow platform's technology LEF, whose via rules are named unlike the kit's, so the
# layout is made with that one.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $cell_ref/lef/sg13g2_stdcell.lef
set rcx_rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set bank_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set store_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set macros [list $bank_macro $store_macro]

# corners
set corners {slow fast}
set corner_cell_lib(slow) $cell_ref/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_cell_lib(fast) $cell_ref/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_macro_suffix(slow) slow_1p08V_125C
set corner_macro_suffix(fast) fast_1p32V_m55C

# rows and tracks
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_tracks {
  TopMetal1 1.64 2.28
  TopMetal2 2.00 4.00
}

# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set highest_signal_layer Metal5

# wire parasitics per layer, ohm and pF per um
set layer_rc {
  Metal1 8.54576e-03 1.0e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set signal_wire_layer Metal3
set clock_wire_layer Metal5

# cells
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set port_buffer sg13g2_buf_4
set buffer_pattern sg13g2_buf_*
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# supplies
set power_net VDD
set ground_net VSS

# scan
set scan_enable_port scan_en
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_clock clk
# The mode-bit synchronizers hold the test mode while the chains shift, so they stay plain flops.
# The core reset synchronizer stays plain too, so that it still holds the core in reset when the
# test mode ends, and so do the local copies of test_mode and the macros' port control, which must
# hold through shift.
set scan_keep_plain {
  u_test_control.u_test_mode_sync.*
  u_test_control.u_bist_mode_sync.*
  u_test_control.u_core_reset_sync.*
  *.local_test_mode*
  *.port_control*
}

# placement
set place_density 0.62
set clock_period_target 8.0

{
  "top": "pandeirox_mbd",
  "files": [
    "rtl/pandeirox_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/test_control.sv",
    "rtl/tap_controller.sv",
    "rtl/bist_controller.sv",
    "rtl/sine_table.sv",
    "rtl/complex_multiplier.sv",
    "rtl/point_rotator.sv",
    "rtl/channel_accumulator.sv",
    "rtl/config_sets.sv",
    "rtl/packet_parser.sv",
    "rtl/ingress.sv",
    "rtl/spectrum_store.sv",
    "rtl/search_control.sv",
    "rtl/grid_loader.sv",
    "rtl/group_address.sv",
    "rtl/pass_sequencer.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle_multiplier.sv",
    "rtl/butterfly_lane.sv",
    "rtl/bank_array.sv",
    "rtl/read_crossbar.sv",
    "rtl/write_crossbar.sv",
    "rtl/grid_engine.sv",
    "rtl/word_power.sv",
    "rtl/integer_sqrt.sv",
    "rtl/serial_divider.sv",
    "rtl/peak_unit.sv",
    "rtl/egress.sv",
    "rtl/pandeirox_mbd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8, "target_ns": 8},
    {"port": "tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pandeirox_tb",
    "files": ["tb/pandeirox_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=config_change",
      "+test=malformed",
      "+test=edges",
      "+test=stress +seed=1",
      "+test=stress +case=malformed +seed=2",
      "+test=bist",
      "+test=tap",
      "+test=modes +seed=3",
      "+test=resets +seed=4",
      "+test=sweep +seed=5",
      "+test=reset_in_packet"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pandeirox_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/pandeirox_mbd/setup.tcl", "sdc": ["constraints/pandeirox_mbd.sdc"]},
  "goal": {"figure": "search_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

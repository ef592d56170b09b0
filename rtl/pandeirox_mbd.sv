module pandeirox_mbd
  import pandeirox_pkg::*;
#(
  parameter int          LANES  = 4,
  parameter logic [31:0] IDCODE = 32'h15A4_D001
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_data,
  input  logic        out_ready,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // test control and resets
  logic                       test_mode_tck;
  logic                       bist_mode_tck;
  logic                       test_mode;
  logic                       bist_mode;
  logic                       core_rst_n;
  logic                       bist_rst_n;
  logic [MACRO_CTL_WIDTH-1:0] macro_ctl;

  test_control u_test_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .trst_n       (trst_n),
    .test_mode_tck(test_mode_tck),
    .bist_mode_tck(bist_mode_tck),
    .test_mode    (test_mode),
    .bist_mode    (bist_mode),
    .core_rst_n   (core_rst_n),
    .bist_rst_n   (bist_rst_n),
    .macro_ctl    (macro_ctl)
  );

  // tap
  logic        bist_start_toggle;
  logic        bist_done_toggle;
  logic [15:0] bist_fail;

  tap_controller #(
    .IDCODE(IDCODE)
  ) u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode_tck    (test_mode_tck),
    .bist_mode_tck    (bist_mode_tck),
    .bist_start_toggle(bist_start_toggle),
    .bist_done_toggle (bist_done_toggle),
    .bist_fail        (bist_fail)
  );

  // memory bist
  logic [BIST_OP_WIDTH-1:0] bist_op;

  bist_controller u_bist (
    .clk         (clk),
    .bist_rst_n  (bist_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .bist_mode   (bist_mode),
    .start_toggle(bist_start_toggle),
    .bist_op     (bist_op),
    .done_toggle (bist_done_toggle)
  );

  // ingress
  logic         st_wr_en;
  logic         st_wr_half;
  logic [3:0]   st_wr_channel;
  logic [5:0]   st_wr_period;
  logic [31:0]  st_wr_data;
  logic         ds_complete;
  logic         ds_half;
  logic [111:0] ds_slots;
  logic [6:0]   ds_period_count;
  logic [7:0]   ds_errors;
  logic [1:0]   half_full;

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .st_wr_en       (st_wr_en),
    .st_wr_half     (st_wr_half),
    .st_wr_channel  (st_wr_channel),
    .st_wr_period   (st_wr_period),
    .st_wr_data     (st_wr_data),
    .ds_complete    (ds_complete),
    .ds_half        (ds_half),
    .ds_slots       (ds_slots),
    .ds_period_count(ds_period_count),
    .ds_errors      (ds_errors),
    .half_full      (half_full)
  );

  // spectrum store
  logic         ready_valid;
  logic [111:0] ready_slots;
  logic [6:0]   ready_period_count;
  logic [7:0]   ready_errors;
  logic         ld_rd_en;
  logic [7:0]   ld_rd_addr;
  logic [127:0] ld_rd_data;
  logic         ld_release;

  spectrum_store u_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_rst_n        (bist_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .macro_ctl         (macro_ctl),
    .bist_op           (bist_op),
    .bist_fail         (bist_fail[15:8]),
    .st_wr_en          (st_wr_en),
    .st_wr_half        (st_wr_half),
    .st_wr_channel     (st_wr_channel),
    .st_wr_period      (st_wr_period),
    .st_wr_data        (st_wr_data),
    .ds_complete       (ds_complete),
    .ds_half           (ds_half),
    .ds_slots          (ds_slots),
    .ds_period_count   (ds_period_count),
    .ds_errors         (ds_errors),
    .half_full         (half_full),
    .ready_valid       (ready_valid),
    .ready_slots       (ready_slots),
    .ready_period_count(ready_period_count),
    .ready_errors      (ready_errors),
    .ld_rd_en          (ld_rd_en),
    .ld_rd_addr        (ld_rd_addr),
    .ld_rd_data        (ld_rd_data),
    .ld_release        (ld_release)
  );

  // search control
  logic load_start;
  logic load_done;
  logic pass_start;
  logic pass_done;
  logic peak_start;
  logic peak_done;

  search_control u_search_control (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ready_valid(ready_valid),
    .load_start (load_start),
    .load_done  (load_done),
    .pass_start (pass_start),
    .pass_done  (pass_done),
    .peak_start (peak_start),
    .peak_done  (peak_done)
  );

  // grid loader
  logic         load_valid;
  logic [5:0]   load_row;
  logic [3:0]   load_group;
  logic [255:0] load_data;
  logic [1:0]   load_shift;
  logic [7:0]   load_errors;

  grid_loader u_loader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (load_start),
    .ready_slots       (ready_slots),
    .ready_period_count(ready_period_count),
    .ready_errors      (ready_errors),
    .ld_rd_en          (ld_rd_en),
    .ld_rd_addr        (ld_rd_addr),
    .ld_rd_data        (ld_rd_data),
    .ld_release        (ld_release),
    .load_valid        (load_valid),
    .load_row          (load_row),
    .load_group        (load_group),
    .load_data         (load_data),
    .done              (load_done),
    .shift             (load_shift),
    .errors            (load_errors)
  );

  // grid engine: pass sequencer, banks, crossbars, lanes
  logic [LANES-1:0]    last_valid;
  logic [LANES*6-1:0]  last_row;
  logic [LANES*6-1:0]  last_word;
  logic [LANES*64-1:0] last_data;
  logic [4:0]          exponent;
  logic                rb_req;
  logic [5:0]          rb_row;
  logic [5:0]          rb_word;
  logic                rb_valid;
  logic [63:0]         rb_data;

  grid_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_rst_n (bist_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .macro_ctl  (macro_ctl),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[7:0]),
    .load_valid (load_valid),
    .load_row   (load_row),
    .load_group (load_group),
    .load_data  (load_data),
    .start      (pass_start),
    .start_shift(load_shift),
    .done       (pass_done),
    .exponent   (exponent),
    .last_valid (last_valid),
    .last_row   (last_row),
    .last_word  (last_word),
    .last_data  (last_data),
    .rb_req     (rb_req),
    .rb_row     (rb_row),
    .rb_word    (rb_word),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data)
  );

  // peak unit
  logic         result_valid;
  logic [127:0] result;
  logic         result_ready;

  peak_unit #(
    .LANES(LANES)
  ) u_peak (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .search_start(pass_start),
    .last_valid  (last_valid),
    .last_row    (last_row),
    .last_word   (last_word),
    .last_data   (last_data),
    .start       (peak_start),
    .exponent    (exponent),
    .errors      (load_errors),
    .rb_req      (rb_req),
    .rb_row      (rb_row),
    .rb_word     (rb_word),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .result_valid(result_valid),
    .result      (result),
    .result_ready(result_ready),
    .done        (peak_done)
  );

  // egress
  egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .result_valid(result_valid),
    .result      (result),
    .result_ready(result_ready),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_ready   (out_ready)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

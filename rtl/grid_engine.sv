module grid_engine
  import pandeirox_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [MACRO_CTL_WIDTH-1:0] macro_ctl,
  input  logic [BIST_OP_WIDTH-1:0]   bist_op,
  output logic [7:0]                 bist_fail,

  input  logic                       load_valid,
  input  logic [5:0]                 load_row,
  input  logic [3:0]                 load_group,
  input  logic [255:0]               load_data,

  input  logic                       start,
  input  logic [1:0]                 start_shift,
  output logic                       done,
  output logic [4:0]                 exponent,

  output logic [LANES-1:0]           last_valid,
  output logic [LANES*6-1:0]         last_row,
  output logic [LANES*6-1:0]         last_word,
  output logic [LANES*64-1:0]        last_data,

  input  logic                       rb_req,
  input  logic [5:0]                 rb_row,
  input  logic [5:0]                 rb_word,
  output logic                       rb_valid,
  output logic [63:0]                rb_data
);

  // pass sequencer
  logic [LANES-1:0]    read_valid;
  logic [LANES*3-1:0]  read_bank;
  logic [LANES*9-1:0]  read_addr;
  logic [LANES-1:0]    select_valid;
  logic [LANES*3-1:0]  select_bank;
  logic                select_word_pairs;
  logic [5:0]          twiddle;
  logic [1:0]          scale;
  logic [LANES-1:0]    lane_big1;
  logic [LANES-1:0]    lane_big2;
  logic                write_valid;
  logic                write_word_pairs;
  logic                write_last_pass;
  logic [LANES*12-1:0] write_word;

  pass_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_shift      (start_shift),
    .done             (done),
    .exponent         (exponent),
    .rb_req           (rb_req),
    .rb_row           (rb_row),
    .rb_word          (rb_word),
    .rb_valid         (rb_valid),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .select_valid     (select_valid),
    .select_bank      (select_bank),
    .select_word_pairs(select_word_pairs),
    .twiddle          (twiddle),
    .scale            (scale),
    .lane_big1        (lane_big1),
    .lane_big2        (lane_big2),
    .write_valid      (write_valid),
    .write_word_pairs (write_word_pairs),
    .write_last_pass  (write_last_pass),
    .write_word       (write_word)
  );

  // banks with their address, write and read-data registers
  logic [7:0]      bank_write;
  logic [8*9-1:0]  bank_write_addr;
  logic [8*64-1:0] bank_write_data;
  logic [8*4-1:0]  bank_write_match;
  logic [8*64-1:0] bank_data;

  bank_array #(
    .LANES(LANES)
  ) u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_rst_n   (bist_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .macro_ctl    (macro_ctl),
    .bist_op      (bist_op),
    .bist_fail    (bist_fail),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .write_request(bank_write),
    .write_addr   (bank_write_addr),
    .write_next   (bank_write_data),
    .write_match  (bank_write_match),
    .bank_data    (bank_data)
  );

  // read crossbar into the lane input registers
  logic [LANES*32-1:0] lane_lower_in;
  logic [LANES*32-1:0] lane_upper_in;

  read_crossbar #(
    .LANES(LANES)
  ) u_read_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .select_valid     (select_valid),
    .select_bank      (select_bank),
    .select_word_pairs(select_word_pairs),
    .bank_data        (bank_data),
    .lower            (lane_lower_in),
    .upper            (lane_upper_in)
  );

  // read-back takes lane 0's inputs, which hold one whole word
  assign rb_data = {lane_upper_in[31:0], lane_lower_in[31:0]};

  // butterfly lanes
  logic [LANES*32-1:0] lane_lower_out;
  logic [LANES*32-1:0] lane_upper_out;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    butterfly_lane u_lane (
      .clk          (clk),
      .twiddle_index(twiddle),
      .lower_in     (lane_lower_in[lane*32 +: 32]),
      .upper_in     (lane_upper_in[lane*32 +: 32]),
      .scale        (scale),
      .lower_out    (lane_lower_out[lane*32 +: 32]),
      .upper_out    (lane_upper_out[lane*32 +: 32]),
      .big1         (lane_big1[lane]),
      .big2         (lane_big2[lane])
    );
  end

  // write crossbar, loader and lanes
  write_crossbar #(
    .LANES(LANES)
  ) u_write_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_row        (load_row),
    .load_group      (load_group),
    .load_data       (load_data),
    .write_valid     (write_valid),
    .write_word_pairs(write_word_pairs),
    .write_last_pass (write_last_pass),
    .write_word      (write_word),
    .lane_lower      (lane_lower_out),
    .lane_upper      (lane_upper_out),
    .bank_write      (bank_write),
    .bank_addr       (bank_write_addr),
    .bank_data       (bank_write_data),
    .bank_match      (bank_write_match),
    .last_valid      (last_valid),
    .last_row        (last_row),
    .last_word       (last_word),
    .last_data       (last_data)
  );

endmodule

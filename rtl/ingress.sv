module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [63:0]  in_data,
  output logic         in_ready,
  output logic         st_wr_en,
  output logic         st_wr_half,
  output logic [3:0]   st_wr_channel,
  output logic [5:0]   st_wr_period,
  output logic [31:0]  st_wr_data,
  output logic         ds_complete,
  output logic         ds_half,
  output logic [111:0] ds_slots,
  output logic [6:0]   ds_period_count,
  output logic [7:0]   ds_errors,
  input  logic [1:0]   half_full
);

  // packet parser
  logic       beat_accept;
  logic [9:0] stage_enable;
  logic       pending_load;
  logic       active_load;
  logic       snapshot_load;
  logic       point_valid;
  logic       point_first;
  logic       point_last;
  logic       point_complete;
  logic [3:0] point_channel;
  logic [5:0] point_period;
  logic       point_half;
  logic [6:0] period_count;

  packet_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .half_full     (half_full),
    .period_count  (period_count),
    .beat_accept   (beat_accept),
    .stage_enable  (stage_enable),
    .pending_load  (pending_load),
    .active_load   (active_load),
    .snapshot_load (snapshot_load),
    .point_valid   (point_valid),
    .point_first   (point_first),
    .point_last    (point_last),
    .point_complete(point_complete),
    .point_channel (point_channel),
    .point_period  (point_period),
    .point_half    (point_half),
    .ds_half       (ds_half),
    .ds_errors     (ds_errors)
  );

  // configuration sets
  logic [31:0] channel_phasor;
  logic [15:0] slope;

  config_sets u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_data        (in_data),
    .stage_enable   (stage_enable),
    .pending_load   (pending_load),
    .active_load    (active_load),
    .snapshot_load  (snapshot_load),
    .channel        (point_channel),
    .channel_phasor (channel_phasor),
    .slope          (slope),
    .period_count   (period_count),
    .ds_slots       (ds_slots),
    .ds_period_count(ds_period_count)
  );

  // slope phase of the next beat's two points
  logic [15:0] phase;
  logic [15:0] phase_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (point_valid && !point_last) begin
      phase <= phase + {slope[14:0], 1'b0};
    end else if (beat_accept) begin
      phase <= '0;
    end
  end

  assign phase_high = phase + slope;

  logic [15:0] cosine_low;
  logic [15:0] minus_sine_low;
  logic [15:0] cosine_high;
  logic [15:0] minus_sine_high;

  sine_table u_table_low (
    .index     (phase[15:8]),
    .cosine    (cosine_low),
    .minus_sine(minus_sine_low)
  );

  sine_table u_table_high (
    .index     (phase_high[15:8]),
    .cosine    (cosine_high),
    .minus_sine(minus_sine_high)
  );

  // input stage
  typedef struct packed {
    logic       first;
    logic       last;
    logic       complete;
    logic       half;
    logic [3:0] channel;
    logic [5:0] period;
  } point_tag_t;

  logic        input_clk;
  logic [31:0] point_low;
  logic [31:0] point_high;
  logic [31:0] slope_phasor_low;
  logic [31:0] slope_phasor_high;
  logic [31:0] point_phasor;
  point_tag_t  input_tag;
  point_tag_t  weight_tag;
  point_tag_t  rotate_tag;
  logic [3:1]  valid;

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (point_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    point_low         <= in_data[31:0];
    point_high        <= in_data[63:32];
    slope_phasor_low  <= {cosine_low, minus_sine_low};
    slope_phasor_high <= {cosine_high, minus_sine_high};
    point_phasor      <= channel_phasor;
    input_tag         <= '{point_first, point_last, point_complete, point_half, point_channel, point_period};
  end

  // tags follow the points through weight and rotation
  logic weight_tag_clk;
  logic rotate_tag_clk;

  clock_gate u_weight_tag_gate (
    .clk        (clk),
    .enable     (valid[1]),
    .test_enable(scan_en),
    .gated_clk  (weight_tag_clk)
  );

  clock_gate u_rotate_tag_gate (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (rotate_tag_clk)
  );

  always_ff @(posedge weight_tag_clk) begin
    weight_tag <= input_tag;
  end

  always_ff @(posedge rotate_tag_clk) begin
    rotate_tag <= weight_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], point_valid};
    end
  end

  // rotation of both points
  logic [31:0] rotated_low;
  logic [31:0] rotated_high;

  point_rotator u_rotator_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .point_valid   (valid[1]),
    .weight_valid  (valid[2]),
    .point         (point_low),
    .slope_phasor  (slope_phasor_low),
    .channel_phasor(point_phasor),
    .rotated       (rotated_low)
  );

  point_rotator u_rotator_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .point_valid   (valid[1]),
    .weight_valid  (valid[2]),
    .point         (point_high),
    .slope_phasor  (slope_phasor_high),
    .channel_phasor(point_phasor),
    .rotated       (rotated_high)
  );

  // channel sums and store writes
  channel_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid[3]),
    .first        (rotate_tag.first),
    .last         (rotate_tag.last),
    .complete     (rotate_tag.complete),
    .half         (rotate_tag.half),
    .channel      (rotate_tag.channel),
    .period       (rotate_tag.period),
    .rotated_low  (rotated_low),
    .rotated_high (rotated_high),
    .st_wr_en     (st_wr_en),
    .st_wr_half   (st_wr_half),
    .st_wr_channel(st_wr_channel),
    .st_wr_period (st_wr_period),
    .st_wr_data   (st_wr_data),
    .ds_complete  (ds_complete)
  );

endmodule

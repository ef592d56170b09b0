module point_rotator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        point_valid,
  input  logic        weight_valid,
  input  logic [31:0] point,
  input  logic [31:0] slope_phasor,
  input  logic [31:0] channel_phasor,
  output logic [31:0] rotated
);

  // weight of the point: channel phasor times slope phasor
  logic [31:0] weight;

  complex_multiplier u_weight (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (point_valid),
    .a      (channel_phasor),
    .b      (slope_phasor),
    .product(weight)
  );

  // point waits beside the weight
  logic        delay_clk;
  logic [31:0] point_delayed;

  clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (point_valid),
    .test_enable(scan_en),
    .gated_clk  (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    point_delayed <= point;
  end

  // rotation
  complex_multiplier u_rotate (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (weight_valid),
    .a      (point_delayed),
    .b      (weight),
    .product(rotated)
  );

endmodule

module word_power (
  input  logic        clk,
  input  logic [63:0] data,
  output logic [31:0] power_low,
  output logic [31:0] power_high
);

  logic signed [15:0] low_i;
  logic signed [15:0] low_q;
  logic signed [15:0] high_i;
  logic signed [15:0] high_q;

  assign low_i  = data[31:16];
  assign low_q  = data[15:0];
  assign high_i = data[63:48];
  assign high_q = data[47:32];

  // both squares are at most 2^30, so the sum needs no sign bit
  logic [31:0] low_sum;
  logic [31:0] high_sum;

  assign low_sum  = 32'(low_i * low_i) + 32'(low_q * low_q);
  assign high_sum = 32'(high_i * high_i) + 32'(high_q * high_q);

  always_ff @(posedge clk) begin
    power_low  <= low_sum;
    power_high <= high_sum;
  end

endmodule

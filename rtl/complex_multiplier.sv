module complex_multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = a[31:16];
  assign a_q = a[15:0];
  assign b_i = b[31:16];
  assign b_q = b[15:0];

  // the rounding constant rides in the product sums, whose true range fits 32 bits
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  assign product_ii = a_i * b_i;
  assign product_qq = a_q * b_q;
  assign product_iq = a_i * b_q;
  assign product_qi = a_q * b_i;
  assign sum_i = product_ii - product_qq + 32'sd16384;
  assign sum_q = product_iq + product_qi + 32'sd16384;
  assign rounded_i = sum_i[31:15];
  assign rounded_q = sum_q[31:15];

  // saturation
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    product <= {saturate(rounded_i), saturate(rounded_q)};
  end

endmodule

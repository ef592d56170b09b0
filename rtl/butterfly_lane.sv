module butterfly_lane (
  input  logic        clk,
  input  logic [5:0]  twiddle_index,
  input  logic [31:0] lower_in,
  input  logic [31:0] upper_in,
  input  logic [1:0]  scale,
  output logic [31:0] lower_out,
  output logic [31:0] upper_out,
  output logic        big1,
  output logic        big2
);

  // twiddle lookup
  logic [31:0] twiddle_value;
  logic [31:0] twiddle;

  twiddle_rom u_rom (
    .index(twiddle_index),
    .value(twiddle_value)
  );

  always_ff @(posedge clk) begin
    twiddle <= twiddle_value;
  end

  // twiddle multiply of the upper value
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;

  twiddle_multiplier u_multiplier (
    .clk      (clk),
    .sample   (upper_in),
    .twiddle  (twiddle),
    .product_i(product_i),
    .product_q(product_q)
  );

  // lower value waits for the product
  logic [31:0] lower_delay [3];

  always_ff @(posedge clk) begin
    lower_delay[0] <= lower_in;
    lower_delay[1] <= lower_delay[0];
    lower_delay[2] <= lower_delay[1];
  end

  // butterfly
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;

  assign lower_i = lower_delay[2][31:16];
  assign lower_q = lower_delay[2][15:0];
  assign sum_i = 18'(lower_i) + 18'(product_i);
  assign sum_q = 18'(lower_q) + 18'(product_q);
  assign difference_i = 18'(lower_i) - 18'(product_i);
  assign difference_q = 18'(lower_q) - 18'(product_q);

  // scaling with round half up, then saturation
  function automatic logic [15:0] scale_round(input logic signed [17:0] value, input logic [1:0] shift);
    logic signed [18:0] rounded;
    logic signed [18:0] shifted;
    case (shift)
      2'd1: rounded = 19'(value) + 19'sd1;
      2'd2: rounded = 19'(value) + 19'sd2;
      default: rounded = 19'(value);
    endcase
    shifted = rounded >>> shift;
    if (shifted > 19'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    lower_out <= {scale_round(sum_i, scale), scale_round(sum_q, scale)};
    upper_out <= {scale_round(difference_i, scale), scale_round(difference_q, scale)};
  end

  // range flags of the written values
  function automatic logic over_two(input logic [1:0] top);
    return top[1] != top[0];
  endfunction

  function automatic logic over_one(input logic [2:0] top);
    return (top != 3'b000) && (top != 3'b111);
  endfunction

  assign big2 = over_two(lower_out[31:30]) || over_two(lower_out[15:14]) || over_two(upper_out[31:30]) || over_two(upper_out[15:14]);
  assign big1 = over_one(lower_out[31:29]) || over_one(lower_out[15:13]) || over_one(upper_out[31:29]) || over_one(upper_out[15:13]);

endmodule

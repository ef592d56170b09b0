module twiddle_multiplier (
  input  logic               clk,
  input  logic [31:0]        sample,
  input  logic [31:0]        twiddle,
  output logic signed [16:0] product_i,
  output logic signed [16:0] product_q
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] twiddle_i;
  logic signed [15:0] twiddle_q;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];
  assign twiddle_i = twiddle[31:16];
  assign twiddle_q = twiddle[15:0];

  // partial products against the upper (signed) and lower (unsigned) twiddle bytes
  logic signed [8:0]  twiddle_i_low;
  logic signed [8:0]  twiddle_q_low;
  logic signed [7:0]  twiddle_i_high;
  logic signed [7:0]  twiddle_q_high;

  assign twiddle_i_high = twiddle_i[15:8];
  assign twiddle_q_high = twiddle_q[15:8];
  assign twiddle_i_low = {1'b0, twiddle_i[7:0]};
  assign twiddle_q_low = {1'b0, twiddle_q[7:0]};

  logic signed [23:0] ii_high;
  logic signed [23:0] qq_high;
  logic signed [23:0] iq_high;
  logic signed [23:0] qi_high;
  logic signed [24:0] ii_low;
  logic signed [24:0] qq_low;
  logic signed [24:0] iq_low;
  logic signed [24:0] qi_low;

  always_ff @(posedge clk) begin
    ii_high <= sample_i * twiddle_i_high;
    qq_high <= sample_q * twiddle_q_high;
    iq_high <= sample_i * twiddle_q_high;
    qi_high <= sample_q * twiddle_i_high;
    ii_low <= sample_i * twiddle_i_low;
    qq_low <= sample_q * twiddle_q_low;
    iq_low <= sample_i * twiddle_q_low;
    qi_low <= sample_q * twiddle_i_low;
  end

  // real and imaginary sums, bits 32 to 14 kept
  logic signed [32:0] full_i;
  logic signed [32:0] full_q;
  logic [18:0]        sum_i;
  logic [18:0]        sum_q;

  assign full_i = ((33'(ii_high) - 33'(qq_high)) <<< 8) + 33'(ii_low) - 33'(qq_low);
  assign full_q = ((33'(iq_high) + 33'(qi_high)) <<< 8) + 33'(iq_low) + 33'(qi_low);

  always_ff @(posedge clk) begin
    sum_i <= 19'(full_i >>> 14);
    sum_q <= 19'(full_q >>> 14);
  end

  // round half up at bit 15; the magnitude stays below 2^16 because |twiddle| <= 1
  always_ff @(posedge clk) begin
    product_i <= 17'(sum_i[18:1] + 18'(sum_i[0]));
    product_q <= 17'(sum_q[18:1] + 18'(sum_q[0]));
  end

endmodule

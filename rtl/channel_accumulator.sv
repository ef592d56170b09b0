module channel_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic        complete,
  input  logic        half,
  input  logic [3:0]  channel,
  input  logic [5:0]  period,
  input  logic [31:0] rotated_low,
  input  logic [31:0] rotated_high,
  output logic        st_wr_en,
  output logic        st_wr_half,
  output logic [3:0]  st_wr_channel,
  output logic [5:0]  st_wr_period,
  output logic [31:0] st_wr_data,
  output logic        ds_complete
);

  // channel sums start from the rounding constant of the final shift by 5
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] base_i;
  logic signed [20:0] base_q;
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;

  assign base_i = first ? 21'sd16 : sum_i;
  assign base_q = first ? 21'sd16 : sum_q;
  assign total_i = base_i + 21'($signed(rotated_low[31:16])) + 21'($signed(rotated_high[31:16]));
  assign total_q = base_q + 21'($signed(rotated_low[15:0])) + 21'($signed(rotated_high[15:0]));

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // store write
  logic write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (valid && last),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    st_wr_half    <= half;
    st_wr_channel <= channel;
    st_wr_period  <= period;
    st_wr_data    <= {total_i[20:5], total_q[20:5]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wr_en    <= 1'b0;
      ds_complete <= 1'b0;
    end else begin
      st_wr_en    <= valid && last;
      ds_complete <= valid && complete;
    end
  end

endmodule

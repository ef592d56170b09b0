module serial_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  steps,
  input  logic [34:0] remainder_init,
  input  logic [15:0] dividend_low,
  input  logic [33:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic [34:0] remainder;
  logic [15:0] low_bits;
  logic [33:0] divisor_held;
  logic [4:0]  count;
  logic        busy;

  // one quotient bit a step, restoring
  logic [35:0] trial;
  logic [35:0] difference;

  assign trial      = {remainder, low_bits[15]};
  assign difference = trial - {2'b00, divisor_held};

  logic data_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (start || busy),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      remainder    <= remainder_init;
      low_bits     <= dividend_low;
      divisor_held <= divisor;
      quotient     <= '0;
    end else begin
      remainder <= difference[35] ? trial[34:0] : difference[34:0];
      low_bits  <= {low_bits[14:0], 1'b0};
      quotient  <= {quotient[14:0], !difference[35]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= steps;
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

module integer_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] value,
  output logic        busy,
  output logic [15:0] root
);

  logic [31:0] pending;
  logic [17:0] remainder;
  logic [4:0]  count;

  // two radicand bits a step, restoring
  logic [19:0] widened;
  logic [19:0] trial;
  logic        fits;

  assign widened = {remainder, pending[31:30]};
  assign trial   = {2'b00, root, 2'b01};
  assign fits    = (widened >= trial);

  logic data_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (start || busy),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      pending   <= value;
      remainder <= '0;
      root      <= '0;
    end else begin
      pending   <= {pending[29:0], 2'b00};
      remainder <= fits ? 18'(widened - trial) : widened[17:0];
      root      <= {root[14:0], fits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        busy  <= 1'b1;
        count <= 5'd16;
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == 5'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule

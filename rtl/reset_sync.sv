module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic bypass,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else if (clear) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan bypass: the raw reset drives every flop in test mode. a mux cell is
  // placed so that synthesis cannot merge rst_n into the synchronized term.
  sg13g2_mux2_1 u_bypass_mux (
    .A0(stage2),
    .A1(rst_n),
    .S (bypass),
    .X (rst_sync_n)
  );

endmodule

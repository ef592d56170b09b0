module reset_sync #(
  parameter bit HOLD = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic bypass,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic hold1;
  logic hold2;
  logic held_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // synchronous hold beside the synchronizer: clear asserts the reset after one
  // edge and releases it two edges after it falls. the two stages above stay a
  // plain synchronizer, so the reset crossing is the same in every mode.
  if (HOLD) begin : g_hold
    always_ff @(posedge clk) begin
      hold1 <= !clear;
      hold2 <= hold1;
    end

    assign held_n = stage2 & hold1 & hold2;
  end else begin : g_no_hold
    assign hold1 = 1'b1;
    assign hold2 = 1'b1;
    assign held_n = stage2;
  end

  // scan bypass: the raw reset drives every flop in test mode. a mux cell is
  // placed so that synthesis cannot merge rst_n into the synchronized term.
  sg13g2_mux2_1 u_bypass_mux (
    .A0(held_n),
    .A1(rst_n),
    .S (bypass),
    .X (rst_sync_n)
  );

endmodule

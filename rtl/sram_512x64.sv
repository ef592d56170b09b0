module sram_512x64
  import pandeirox_pkg::*;
(
  input  logic                       clk,
  input  logic                       bist_rst_n,
  input  logic [MACRO_CTL_WIDTH-1:0] macro_ctl,
  input  logic                       men,
  input  logic                       wen,
  input  logic                       ren,
  input  logic [8:0]                 addr,
  input  logic [63:0]                din,
  output logic [63:0]                dout,
  input  logic [BIST_OP_WIDTH-1:0]   bist_op,
  output logic                       bist_fail
);

  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       macro_men;
  logic       macro_bist_men;

  // port control beside the macro
  // the sequencer's outputs are registered once here, in flops kept off the
  // chains, so the 4 mm path from test control gets a cycle of its own and
  // shifting can never enable the macro. no reset, because a reset here would
  // switch the port without the sequencer's quiet cycles.
  logic [MACRO_CTL_WIDTH-1:0] port_control;

  always_ff @(posedge clk) begin
    port_control <= macro_ctl;
  end

  assign macro_men = men & port_control[MACRO_FUNC_ALLOW];
  assign macro_bist_men = bist_men & port_control[MACRO_BIST_ALLOW];

  // observation of the functional pins
  // the macro is disabled in test mode and nothing else reads these nets, so a
  // scan flop captures their parity to make their faults visible on the chains
  (* keep *) logic pin_parity;

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      pin_parity <= 1'b0;
    end else begin
      pin_parity <= ^{men, wen, ren, addr, din};
    end
  end

  bist_collar #(
    .ADDR_BITS(9),
    .WIDTH    (64)
  ) u_collar (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .bist_op   (bist_op),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .dout         (dout),
    .compare_allow(port_control[MACRO_BIST_ALLOW]),
    .fail         (bist_fail)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (port_control[MACRO_BIST_EN]),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({32{!bist_data, bist_data}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // the macro allows no access in the cycle before or after a port switch
  property port_switch_quiet;
    @(posedge clk) disable iff (!bist_rst_n) $changed(port_control[MACRO_BIST_EN]) |-> !macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men);
  endproperty

  assert property (port_switch_quiet)
    else $error("macro enabled next to an A_BIST_EN change");

endmodule

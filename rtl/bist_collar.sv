module bist_collar
  import pandeirox_pkg::*;
#(
  parameter int ADDR_BITS = 9,
  parameter int WIDTH     = 64
) (
  input  logic                     clk,
  input  logic                     bist_rst_n,
  input  logic [BIST_OP_WIDTH-1:0] bist_op,
  output logic                     bist_men,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [ADDR_BITS-1:0]     bist_addr,
  output logic                     bist_data,
  input  logic [WIDTH-1:0]         dout,
  input  logic                     compare_allow,
  output logic                     fail
);

  // compare bytes and register the byte results, because the macro access
  // leaves well under a nanosecond of the cycle
  localparam int GROUPS = WIDTH / 8;

  logic [8:0]        op_address;
  logic              in_range;
  logic              clear;
  logic              fail_all;
  logic              read_sampled;
  logic              expected;
  logic [GROUPS-1:0] mismatch;
  logic              compare;

  assign op_address = bist_op[BIST_ADDR_LSB +: 9];
  assign in_range = (op_address >> ADDR_BITS) == 9'd0;

  // operation register beside the macro
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      clear <= 1'b0;
      fail_all <= 1'b0;
    end else begin
      bist_men <= bist_op[BIST_MEN] && in_range;
      bist_wen <= bist_op[BIST_WEN];
      bist_ren <= bist_op[BIST_REN];
      bist_addr <= op_address[ADDR_BITS-1:0];
      bist_data <= bist_op[BIST_DATA];
      clear <= bist_op[BIST_CLEAR];
      fail_all <= bist_op[BIST_FAIL_ALL];
    end
  end

  // compare in the cycle after the macro samples a read. odd bits carry the
  // inverted background, so a short between neighbouring bits reads wrong
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      read_sampled <= 1'b0;
      expected <= 1'b0;
      mismatch <= '0;
      compare <= 1'b0;
    end else begin
      read_sampled <= bist_men && bist_ren;
      expected <= bist_data;
      // a read while the macro is off its bist port counts as a mismatch, so a
      // run that never reached the port cannot pass, and the unknown output of
      // the disabled macro never reaches the scan chains in test mode
      for (int g = 0; g < GROUPS; g++) begin
        mismatch[g] <= !compare_allow || (|(dout[8*g +: 8] ^ {4{!expected, expected}}));
      end
      compare <= read_sampled;
    end
  end

  // sticky fail bit
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      fail <= 1'b0;
    end else if (fail_all) begin
      fail <= 1'b1;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare && (mismatch != '0)) begin
      fail <= 1'b1;
    end
  end

endmodule

module test_control
  import pandeirox_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       trst_n,
  input  logic                       test_mode_tck,
  input  logic                       bist_mode_tck,
  output logic                       test_mode,
  output logic                       bist_mode,
  output logic                       core_rst_n,
  output logic                       bist_rst_n,
  output logic [MACRO_CTL_WIDTH-1:0] macro_ctl
);

  typedef enum logic [1:0] {
    PORT_STEADY = 2'b00,
    QUIET_BEFORE = 2'b01,
    QUIET_AFTER = 2'b10
  } port_state_t;

  logic        bist_reset_request_n;
  logic        enable_reset_request_n;
  logic        enable_rst_n;
  logic        bist_port_target;
  logic        bist_port_request;
  port_state_t port_state;
  port_state_t port_state_next;
  logic        bist_port;
  logic        bist_port_next;
  logic        func_allow;
  logic        bist_allow;
  logic        core_hold;

  // mode bits from tck
  synchronizer u_test_mode_sync (
    .clk  (clk),
    .rst_n(trst_n),
    .d    (test_mode_tck),
    .q    (test_mode)
  );

  synchronizer u_bist_mode_sync (
    .clk  (clk),
    .rst_n(trst_n),
    .d    (bist_mode_tck),
    .q    (bist_mode)
  );

  // core reset
  // the core is held in reset while either mode bit is set and released two
  // cycles after both clear, so scan or bist leaves no datapath state behind.
  // its flops are never scanned. the functional port returns two cycles
  // after the release, long before the first store write of a new packet.
  assign core_hold = test_mode | bist_mode;

  reset_sync #(
    .HOLD(1'b1)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (core_hold),
    .bypass    (test_mode),
    .rst_sync_n(core_rst_n)
  );

  // bist reset from trst_n, from rst_n in test mode
  sg13g2_mux2_1 u_bist_reset_mux (
    .A0(trst_n),
    .A1(rst_n),
    .S (test_mode),
    .X (bist_reset_request_n)
  );

  reset_sync u_bist_reset_sync (
    .clk       (clk),
    .rst_n     (bist_reset_request_n),
    .clear     (1'b0),
    .bypass    (test_mode),
    .rst_sync_n(bist_rst_n)
  );

  // the enable sequencer takes rst_n only outside bist mode, so a core reset
  // cannot flip A_BIST_EN under a run. trst_n reaches it only through the mode
  // bit, which keeps the port switch ordered.
  assign enable_reset_request_n = rst_n | (bist_mode & !test_mode);

  reset_sync u_enable_reset_sync (
    .clk       (clk),
    .rst_n     (enable_reset_request_n),
    .clear     (1'b0),
    .bypass    (test_mode),
    .rst_sync_n(enable_rst_n)
  );

  // macro port sequencer
  // the target is registered once because trst_n clears the mode bits
  // asynchronously, and only one flop may sample that change
  always_comb begin
    port_state_next = port_state;
    bist_port_next = bist_port;
    unique case (port_state)
      PORT_STEADY: begin
        if (bist_port_request != bist_port) begin
          port_state_next = QUIET_BEFORE;
        end
      end
      QUIET_BEFORE: begin
        port_state_next = QUIET_AFTER;
        bist_port_next = !bist_port;
      end
      QUIET_AFTER: begin
        port_state_next = PORT_STEADY;
      end
      default: begin
        port_state_next = QUIET_AFTER;
      end
    endcase
  end

  assign bist_port_target = bist_mode & !test_mode;

  // the reset acts synchronously and takes the port down in order: both
  // enables fall first and the port follows a cycle later, because rst_n
  // together with trst_n can arrive in the middle of a bist run
  always_ff @(posedge clk) begin
    if (!enable_rst_n) begin
      bist_port_request <= 1'b0;
      port_state <= QUIET_AFTER;
      func_allow <= 1'b0;
      bist_allow <= 1'b0;
      if (!func_allow && !bist_allow) begin
        bist_port <= 1'b0;
      end
    end else begin
      bist_port_request <= bist_port_target;
      port_state <= port_state_next;
      bist_port <= bist_port_next;
      func_allow <= (port_state_next == PORT_STEADY) && !bist_port_next;
      bist_allow <= (port_state_next == PORT_STEADY) && bist_port_next;
    end
  end

  // test mode holds every macro disabled, also while the sequencer is shifted
  assign macro_ctl[MACRO_BIST_EN] = bist_port;
  assign macro_ctl[MACRO_FUNC_ALLOW] = func_allow & !test_mode;
  assign macro_ctl[MACRO_BIST_ALLOW] = bist_allow & !test_mode;

endmodule

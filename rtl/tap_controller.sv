module tap_controller #(
  parameter logic [31:0] IDCODE = 32'h15A4_D001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode_tck,
  output logic        bist_mode_tck,
  output logic        bist_start_toggle,
  input  logic        bist_done_toggle,
  input  logic [15:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_MODE        = 4'b0010;
  localparam logic [3:0] IR_BIST_START  = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [1:0]  mode;
  logic        started;
  logic        done_toggle_sync;
  logic [15:0] fail_sync;
  logic        done;
  logic        start_request;

  // state transitions
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // bist status crossing from clk
  synchronizer u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_done_toggle),
    .q    (done_toggle_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_fail_sync
    synchronizer u_fail_sync (
      .clk  (tck),
      .rst_n(trst_n),
      .d    (bist_fail[i]),
      .q    (fail_sync[i])
    );
  end

  assign done = started && (bist_start_toggle == done_toggle_sync);

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      unique case (instruction)
        IR_IDCODE:      dr_shift <= IDCODE;
        IR_MODE:        dr_shift <= {30'b0, mode};
        IR_BIST_STATUS: dr_shift <= {15'b0, fail_sync, done};
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (instruction)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_MODE:        dr_shift[1:0] <= {tdi, dr_shift[1]};
        IR_BIST_STATUS: dr_shift[16:0] <= {tdi, dr_shift[16:1]};
        default:        dr_shift[0] <= tdi;
      endcase
    end
  end

  // mode register and bist start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mode <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      mode <= 2'b00;
    end else if (state == UPDATE_DR && instruction == IR_MODE) begin
      mode <= dr_shift[1:0];
    end
  end

  // a request while a run is outstanding is ignored, so each flip of the start
  // toggle is answered by exactly one flip of the done toggle
  assign start_request = (state == UPDATE_DR) && (instruction == IR_BIST_START) && dr_shift[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
      started <= 1'b0;
    end else if (start_request && (done || !started)) begin
      bist_start_toggle <= !bist_start_toggle;
      started <= 1'b1;
    end
  end

  assign test_mode_tck = mode[0];
  assign bist_mode_tck = mode[1];

  // tdo launched on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

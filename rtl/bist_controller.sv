module bist_controller
  import pandeirox_pkg::*;
(
  input  logic                     clk,
  input  logic                     bist_rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic                     bist_mode,
  input  logic                     start_toggle,
  output logic [BIST_OP_WIDTH-1:0] bist_op,
  output logic                     done_toggle
);

  typedef enum logic [1:0] {
    IDLE = 2'b00,
    MARCH = 2'b01,
    DRAIN = 2'b10
  } run_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_COUNT = 9'd511;

  // done flips 6 cycles (48 ns) after the last fail bit can change. that is more
  // than one tck period, so a status capture that sees done sees the final fails.
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  logic       start_sync;
  logic       request;
  logic       abort;
  logic       run_enable;
  logic       gated_clk;
  run_state_t run_state;
  logic [2:0] element;
  logic [8:0] count;
  logic       phase;
  logic [3:0] drain;
  logic       read_op;
  logic       descending;
  logic       data_bit;
  logic [8:0] address;
  logic       address_done;
  logic       last_op;

  // start request from tck
  synchronizer u_start_sync (
    .clk  (clk),
    .rst_n(bist_rst_n),
    .d    (start_toggle),
    .q    (start_sync)
  );

  assign request = start_sync ^ done_toggle;
  assign abort = !bist_mode || test_mode;

  // clock only while a run is requested or under way
  assign run_enable = (run_state != IDLE) || request;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // march c- element decode
  assign read_op = (element != 3'd0) && !phase;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign address = descending ? ~count : count;
  assign address_done = phase || (element == 3'd0) || (element == LAST_ELEMENT);
  assign last_op = (element == LAST_ELEMENT) && (count == LAST_COUNT);

  always_comb begin
    if (read_op) begin
      data_bit = (element == 3'd2) || (element == 3'd4);
    end else begin
      data_bit = (element == 3'd1) || (element == 3'd3);
    end
  end

  always_ff @(posedge gated_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      run_state <= IDLE;
      element <= 3'd0;
      count <= 9'd0;
      phase <= 1'b0;
      drain <= 4'd0;
      bist_op <= '0;
      done_toggle <= 1'b0;
    end else begin
      bist_op <= '0;
      unique case (run_state)
        IDLE: begin
          if (request && abort) begin
            bist_op[BIST_FAIL_ALL] <= 1'b1;
            run_state <= DRAIN;
          end else if (request) begin
            bist_op[BIST_ADDR_LSB +: 9] <= address;
            bist_op[BIST_DATA] <= data_bit;
            bist_op[BIST_WEN] <= 1'b1;
            bist_op[BIST_MEN] <= 1'b1;
            bist_op[BIST_CLEAR] <= 1'b1;
            count <= count + 9'd1;
            run_state <= MARCH;
          end
        end
        MARCH: begin
          if (abort) begin
            bist_op[BIST_FAIL_ALL] <= 1'b1;
            element <= 3'd0;
            count <= 9'd0;
            phase <= 1'b0;
            run_state <= DRAIN;
          end else begin
            bist_op[BIST_ADDR_LSB +: 9] <= address;
            bist_op[BIST_DATA] <= data_bit;
            bist_op[BIST_REN] <= read_op;
            bist_op[BIST_WEN] <= !read_op;
            bist_op[BIST_MEN] <= 1'b1;
            if (last_op) begin
              element <= 3'd0;
              count <= 9'd0;
              phase <= 1'b0;
              run_state <= DRAIN;
            end else if (!address_done) begin
              phase <= 1'b1;
            end else if (count == LAST_COUNT) begin
              element <= element + 3'd1;
              count <= 9'd0;
              phase <= 1'b0;
            end else begin
              count <= count + 9'd1;
              phase <= 1'b0;
            end
          end
        end
        DRAIN: begin
          if (drain == DRAIN_CYCLES - 4'd1) begin
            drain <= 4'd0;
            done_toggle <= !done_toggle;
            run_state <= IDLE;
          end else begin
            drain <= drain + 4'd1;
          end
        end
        default: begin
          run_state <= IDLE;
        end
      endcase
    end
  end

endmodule

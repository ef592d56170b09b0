`timescale 1ns/1ps

module power_up_tb;

  parameter int LANES = 4;

  localparam logic [31:0] IDCODE = 32'h15A4_D001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  IR_MODE = 4'b0010;
  localparam realtime     CLK_PERIOD = 8.0;
  localparam realtime     TCK_PERIOD = 40.0;
  localparam realtime     TCK_OFFSET = 2.7;
  localparam int          RESET_CYCLES = 16;
  localparam int          TRST_CYCLES = 3;
  localparam int          IDLE_CYCLES = 400;
  localparam int          REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [63:0] in_data;
  logic        in_ready;
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;
  logic        out_ready;
  logic        tck = 1'b0;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pandeirox_mbd #(
    .LANES(LANES)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_last  (in_last),
    .in_data  (in_data),
    .in_ready (in_ready),
    .out_valid(out_valid),
    .out_last (out_last),
    .out_data (out_data),
    .out_ready(out_ready),
    .tck      (tck),
    .trst_n   (trst_n),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(TCK_OFFSET);
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  int     errors = 0;
  int     checks = 0;
  longint cycle = 0;
  logic   core_released = 1'b0;
  logic   tap_shifting = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // control outputs, sampled half a cycle after each edge
  always @(negedge clk) begin
    cycle++;
    checks++;
    if ($isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
    if ($isunknown(out_valid)) fail($sformatf("out_valid is %b", out_valid));
    if ($isunknown(out_last)) fail($sformatf("out_last is %b", out_last));
    if ($isunknown(tdo)) fail($sformatf("tdo is %b", tdo));
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));

    // out_data only carries meaning with out_valid
    if (out_valid === 1'b1 && $isunknown(out_data)) fail($sformatf("out_data is %h with out_valid", out_data));

    // no transfer while the core is in reset, none offered by an idle block
    if (out_valid !== 1'b0) fail($sformatf("out_valid is %b with no dataset sent", out_valid));
    if (out_last !== 1'b0) fail($sformatf("out_last is %b with no dataset sent", out_last));
    if (!core_released && in_ready !== 1'b0) fail($sformatf("in_ready is %b during rst_n", in_ready));
    if (scan_en === 1'b0 && scan_out !== '0) fail($sformatf("scan_out is %h with scan_en low", scan_out));
    if (!tap_shifting && tdo !== 1'b0) fail($sformatf("tdo is %b outside Shift-IR and Shift-DR", tdo));
  end

  // tap access, driven on the falling edge
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      if ($isunknown(bit_out)) fail($sformatf("tdo is %b in shift bit %0d", bit_out, i));
      data_out[i] = bit_out;
    end
  endtask

  // from Run-Test/Idle through one register scan back to Run-Test/Idle
  task automatic scan_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic ignored;
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_shift(length, data_in, data_out);
    tap_clock(1'b1, 1'b0, ignored);
    tap_shifting = 1'b0;
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic scan_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic        ignored;
    logic [31:0] data_out;
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_shift(4, {28'b0, instruction}, data_out);
    tap_clock(1'b1, 1'b0, ignored);
    tap_shifting = 1'b0;
    tap_clock(1'b0, 1'b0, ignored);
    captured = data_out[3:0];
  endtask

  // Every register and macro word starts unknown. trst_n and rst_n are held for
  // their minimum lengths only, so a reset path that needs longer will show.
  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // The units' assertions look back one clock tick, and at the first tick after
  // power-up that past value is unknown. They are held off for that tick only.
  initial begin
    $assertoff;
    @(posedge clk);
    @(negedge clk);
    $asserton;
  end

  initial begin
    #(TRST_CYCLES * TCK_PERIOD);
    trst_n = 1'b1;
    @(negedge tck);
    tms = 1'b0;
  end

  initial begin
    logic [31:0] idcode_read;
    logic [31:0] mode_read;
    logic [3:0]  ir_captured;

    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    core_released = 1'b1;

    // idle streams, tap in Run-Test/Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (in_ready !== 1'b1) fail($sformatf("in_ready is %b with both store halves empty", in_ready));

    // IDCODE selected by trst_n
    scan_data(32, 32'h0, idcode_read);
    if (idcode_read !== IDCODE) fail($sformatf("IDCODE read %h, expected %h", idcode_read, IDCODE));

    // MODE after trst_n, written back unchanged
    scan_instruction(IR_MODE, ir_captured);
    if (ir_captured !== IR_CAPTURE) fail($sformatf("IR captured %b, expected %b", ir_captured, IR_CAPTURE));
    scan_data(2, 32'h0, mode_read);
    if (mode_read[1:0] !== 2'b00) fail($sformatf("MODE read %b after trst_n, expected 00", mode_read[1:0]));

    repeat (32) @(posedge clk);
    @(negedge clk);
    if (in_ready !== 1'b1) fail($sformatf("in_ready is %b after the tap access", in_ready));

    if (errors == 0) begin
      $display("PASS power_up: LANES %0d, %0d cycles, %0d samples, IDCODE %h, MODE %b", LANES, cycle, checks, idcode_read, mode_read[1:0]);
      $finish;
    end
    $fatal(1, "FAIL power_up: %0d errors in %0d samples", errors, checks);
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + IDLE_CYCLES + 4000));
    $fatal(1, "FAIL power_up: watchdog at cycle %0d", cycle);
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int          CHAINS = 16;
  localparam int          MAX_BITS = 4096;
  localparam int          TAIL_BITS = 96;
  localparam logic [3:0]  IR_MODE = 4'b0010;
  localparam logic [1:0]  MODE_SHIFT = 2'b01;
  localparam realtime     SHIFT_PERIOD = 40.0;
  localparam realtime     CAPTURE_PERIOD = 8.0;
  localparam realtime     TCK_PERIOD = 40.0;
  localparam int          RESET_CYCLES = 16;
  localparam int          TRST_CYCLES = 3;
  localparam int          MODE_SYNC_CYCLES = 8;
  localparam int          REPORT_LIMIT = 20;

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

  pandeirox_mbd dut (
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

  always #(TCK_PERIOD / 2) tck = !tck;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  // clk is pulsed by the sequence, so shift and capture cycles can differ in length
  task automatic clock_cycle(input realtime period);
    #(period / 2);
    clk = 1'b1;
    #(period / 2);
    clk = 1'b0;
  endtask

  // tap access, driven on the falling edge
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic ignored;
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, instruction[i], ignored);
    end
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic ignored;
    data_out = '0;
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], data_out[i]);
    end
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  // patterns and what came out, per chain and shift cycle
  logic       pattern [CHAINS][MAX_BITS];
  logic       sample [CHAINS][MAX_BITS];
  logic       loaded [CHAINS][MAX_BITS];
  int         expected_length [CHAINS];
  int         measured_length [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic logic next_bit(input int chain);
    logic [31:0] state;
    state = lfsr[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    lfsr[chain] = state;
    return state[0];
  endfunction

  // sample[n] is scan_out before shift edge n, so a chain of length L gives
  // sample[n] = pattern[n - L] once it is flushed
  task automatic shift(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][n] = scan_out[chain];
        pattern[chain][n] = next_bit(chain);
        scan_in[chain] = pattern[chain][n];
      end
      clock_cycle(SHIFT_PERIOD);
    end
  endtask

  function automatic bit lag_matches(input int chain, input int lag, input int cycles);
    for (int n = lag; n < cycles; n++) begin
      if (sample[chain][n] !== pattern[chain][n - lag]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_lag(input int chain, input int cycles);
    for (int lag = 1; lag < cycles - TAIL_BITS; lag++) begin
      if (lag_matches(chain, lag, cycles)) begin
        return lag;
      end
    end
    return 0;
  endfunction

  int longest_expected;
  int shortest_measured;
  int longest_measured;
  int flush_cycles;
  int unknown_bits;
  int changed_bits;
  int response_bits;
  logic expected_unload;
  logic [31:0] tap_out;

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

    longest_expected = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        expected_length[chain] = 0;
      end
      if (expected_length[chain] > longest_expected) begin
        longest_expected = expected_length[chain];
      end
    end
    if (longest_expected == 0) begin
      $fatal(1, "FAIL scan_shift: no +chain_length_N given");
    end
    flush_cycles = longest_expected + TAIL_BITS + 32;
    if (flush_cycles > MAX_BITS) begin
      $fatal(1, "FAIL scan_shift: chains of %0d need more than %0d bits", longest_expected, MAX_BITS);
    end

    // both resets at power-up, then the core released in func mode
    #(TRST_CYCLES * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (RESET_CYCLES) clock_cycle(SHIFT_PERIOD);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) clock_cycle(SHIFT_PERIOD);

    // MODE = 01 through the tap, read back, then passed on by the mode synchronizer
    tap_clock(1'b0, 1'b0, tap_out[0]);
    tap_instruction(IR_MODE);
    tap_data(2, {30'b0, MODE_SHIFT}, tap_out);
    tap_data(2, {30'b0, MODE_SHIFT}, tap_out);
    if (tap_out[1:0] !== MODE_SHIFT) fail($sformatf("MODE reads %b, expected %b", tap_out[1:0], MODE_SHIFT));
    repeat (MODE_SYNC_CYCLES) clock_cycle(SHIFT_PERIOD);
    if (scan_out !== '0) fail($sformatf("scan_out is %h with scan_en low", scan_out));

    // load: flush every chain and measure its length
    scan_en = 1'b1;
    shift(flush_cycles);
    shortest_measured = MAX_BITS;
    longest_measured = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = find_lag(chain, flush_cycles);
      $display("FIGURE chain_length_%0d %0d", chain, measured_length[chain]);
      if (measured_length[chain] == 0) begin
        fail($sformatf("chain %0d: the pattern never appears at scan_out[%0d]", chain, chain));
      end else if (expected_length[chain] != 0 && measured_length[chain] != expected_length[chain]) begin
        fail($sformatf("chain %0d: %0d flops between scan_in and scan_out, the chain order lists %0d",
                       chain, measured_length[chain], expected_length[chain]));
      end
      if (measured_length[chain] < shortest_measured) shortest_measured = measured_length[chain];
      if (measured_length[chain] > longest_measured) longest_measured = measured_length[chain];
    end

    // one capture cycle with scan_en low
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) fail($sformatf("scan_out is %h in the capture cycle", scan_out));
    clock_cycle(CAPTURE_PERIOD);
    if (scan_out !== '0) fail($sformatf("scan_out is %h after the capture edge", scan_out));
    scan_en = 1'b1;

    // unload the response while the next pattern goes in
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int n = 0; n < flush_cycles; n++) begin
        loaded[chain][n] = pattern[chain][n];
      end
    end
    shift(flush_cycles);
    unknown_bits = 0;
    changed_bits = 0;
    response_bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length[chain];
      if (length == 0) continue;
      if (!lag_matches(chain, length, flush_cycles)) begin
        fail($sformatf("chain %0d: the pattern shifted after capture does not arrive %0d cycles later", chain, length));
      end
      for (int n = 0; n < length; n++) begin
        // without a capture the unload would repeat the end of the load
        expected_unload = loaded[chain][flush_cycles - length + n];
        response_bits++;
        if ($isunknown(sample[chain][n])) unknown_bits++;
        else if (sample[chain][n] !== expected_unload) changed_bits++;
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", response_bits);
    $display("FIGURE capture_changed_bits %0d", changed_bits);
    $display("FIGURE capture_unknown_bits %0d", unknown_bits);
    if (changed_bits == 0) fail("the capture cycle changed no flop");

    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains of %0d to %0d flops, %0d shift cycles each way, %0d of %0d flops changed in capture, %0d unknown",
               CHAINS, shortest_measured, longest_measured, flush_cycles, changed_bits, response_bits, unknown_bits);
      $finish;
    end
    $fatal(1, "FAIL scan_shift: %0d errors", errors);
  end

  // watchdog
  initial begin
    #(SHIFT_PERIOD * (4 * MAX_BITS + 1000));
    $fatal(1, "FAIL scan_shift: watchdog");
  end

endmodule

`timescale 1ns/1ps

module pandeirox_tb;

  localparam logic [31:0] IDCODE = 32'h15A4_D001;
  localparam int DEFAULT_LANES = 4;
  localparam int GRID_LOAD_CYCLES = 1024;
  localparam int RESET_CYCLES = 16;
  localparam int TRST_TCK_CYCLES = 3;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam logic [1:0] MODE_FUNC = 2'b00;
  localparam logic [1:0] MODE_TEST = 2'b01;
  localparam logic [1:0] MODE_BIST = 2'b10;

  logic        clk;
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
  logic        tck;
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

  // run settings
  string test_name;
  int    seed = 1;
  int    lanes = DEFAULT_LANES;
  real   clk_period = 8.0;
  real   tck_period = 40.0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  // bench random source, independent of the simulator's own
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic void fail(string message);
    $display("[%0t] check failed at cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0t] cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int search_nominal(int lane_count);
    return GRID_LOAD_CYCLES + 13 * (4096 / lane_count + 10);
  endfunction

  // test cases
  class test_case;
    string       name;
    logic [66:0] beats[$];
    logic [31:0] words[$];
    int          ends[$];
  endclass

  test_case cases[string];

  // dataset sequencing as the ingress applies it
  typedef struct {
    bit         in_packet;
    bit         take;
    bit         discard;
    logic [3:0] kind;
    int         body;
    int         expected;
    int         pending_count;
    int         active_count;
  } tracker_t;

  // after reset the ingress discards up to in_last or in_first
  function automatic tracker_t tracker_reset();
    tracker_t t;
    t.in_packet = 1;
    t.take = 0;
    t.discard = 1;
    t.kind = 0;
    t.body = 0;
    t.expected = 0;
    t.pending_count = 64;
    t.active_count = 64;
    return t;
  endfunction

  // returns 1 on the beat that completes a dataset, 2 on the header of a period 0
  function automatic int track_beat(inout tracker_t t, input logic first, input logic last, input logic [63:0] data);
    int outcome = 0;

    // in_first cuts a packet short, and a short period body abandons its dataset
    if (first && t.in_packet) begin
      if (t.kind == 4'h1 && t.take && !t.discard) begin
        t.expected = 0;
      end
      t.in_packet = 0;
    end

    // a header due without in_first is discarded like an unknown type
    if (!t.in_packet && !first) begin
      t.kind = 4'h0;
      t.take = 0;
      t.discard = 1;
      t.in_packet = !last;
      return outcome;
    end

    if (!t.in_packet) begin
      t.kind = data[63:60];
      t.body = 0;
      t.take = 0;
      t.discard = 0;
      if (t.kind == 4'h1) begin
        if (data[5:0] == 6'd0) begin
          t.active_count = t.pending_count;
          t.expected = 0;
          t.take = 1;
          outcome = 2;
        end else if (int'(data[5:0]) == t.expected) begin
          t.take = 1;
        end else begin
          t.expected = 0;
        end
        if (last) begin
          t.expected = 0;
        end
      end
      t.in_packet = !last;
      return outcome;
    end

    t.body++;
    if (t.kind == 4'h1 && t.take && !t.discard) begin
      if (t.body == 256) begin
        if (last) begin
          t.expected++;
          if (t.expected == t.active_count) begin
            t.expected = 0;
            outcome = 1;
          end
        end else begin
          t.expected = 0;
          t.discard = 1;
        end
      end else if (last) begin
        t.expected = 0;
      end
    end else if (t.kind == 4'h2 && !t.discard) begin
      if (t.body == 11) begin
        if (!last) begin
          t.discard = 1;
        end else if (data[22:16] >= 7'd1 && data[22:16] <= 7'd64) begin
          t.pending_count = int'(data[22:16]);
        end
      end
    end
    if (last) begin
      t.in_packet = 0;
    end
    return outcome;
  endfunction

  function automatic test_case get_case(string name);
    test_case tc;
    int fd;
    int code;
    int count;
    logic [66:0] beat;
    logic [31:0] word;
    tracker_t t;

    if (cases.exists(name)) begin
      return cases[name];
    end
    tc = new;
    tc.name = name;

    fd = $fopen({"tests/cases/", name, ".in.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".in.hex"});
    end
    code = $fscanf(fd, "%h", count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h", beat);
      if (code != 1) begin
        fail($sformatf("%s.in.hex ends at beat %0d of %0d", name, i, count));
      end
      tc.beats.push_back(beat);
    end
    $fclose(fd);

    fd = $fopen({"tests/cases/", name, ".out.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".out.hex"});
    end
    code = $fscanf(fd, "%h", count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h", word);
      if (code != 1) begin
        fail($sformatf("%s.out.hex ends at word %0d of %0d", name, i, count));
      end
      tc.words.push_back(word);
    end
    $fclose(fd);

    // the bench and the case must agree on which beats complete a dataset
    t = tracker_reset();
    foreach (tc.beats[i]) begin
      if (tc.beats[i][66]) begin
        t = tracker_reset();
      end
      if (track_beat(t, tc.beats[i][65], tc.beats[i][64], tc.beats[i][63:0]) == 1) begin
        tc.ends.push_back(i);
      end
    end
    if (tc.words.size() != 4 * tc.ends.size()) begin
      fail($sformatf("case %s: %0d result words for %0d complete datasets", name, tc.words.size(), tc.ends.size()));
    end
    cases[name] = tc;
    return tc;
  endfunction

  // stream state
  logic [66:0] drive_queue[$];
  logic [31:0] expect_words[$];
  int          gap_percent = 0;
  int          stall_percent = 0;
  bit          out_hold = 0;
  bit          hold_in_reset = 0;
  int          gap_left = 0;
  bit          in_taken = 0;
  bit          in_armed = 0;
  bit          out_armed = 0;
  bit          out_waiting = 0;
  logic [32:0] out_held;

  // per reset: datasets, results and timing
  tracker_t    tracker;
  int          datasets_done = 0;
  int          results_taken = 0;
  int          word_index = 0;
  longint      dataset_first[$];
  longint      dataset_end[$];
  realtime     dataset_end_ns[$];
  bit          dataset_grid_free[$];
  longint      result_end[$];
  longint      current_first = 0;
  int          release_edges = 0;
  longint      stall_cycles = 0;
  int          exact_results = 0;

  // mode as last written through the tap
  logic [1:0]  mode_value = MODE_FUNC;
  longint      mode_changed = 0;

  function automatic void clear_core_state();
    drive_queue.delete();
    expect_words.delete();
    in_valid = 0;
    in_first = 0;
    in_last = 0;
    in_data = '0;
    in_taken = 0;
    in_armed = 0;
    out_armed = 0;
    out_waiting = 0;
    gap_left = 0;
    tracker = tracker_reset();
    datasets_done = 0;
    results_taken = 0;
    word_index = 0;
    dataset_first.delete();
    dataset_end.delete();
    dataset_end_ns.delete();
    dataset_grid_free.delete();
    result_end.delete();
  endfunction

  // clocks
  bit settings_ready = 0;

  initial begin
    clk = 0;
    wait (settings_ready);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    real phase;
    tck = 0;
    wait (settings_ready);
    phase = clk_period / 2.0 * (0.33 + 0.22 * (seed % 3));
    #(phase);
    forever begin
      #(tck_period / 2.0) tck = ~tck;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    release_edges = rst_n ? ((release_edges < 1000) ? release_edges + 1 : release_edges) : 0;

    // ingress transfer
    if (in_armed) begin
      int outcome;
      in_taken = 1;
      outcome = track_beat(tracker, in_first, in_last, in_data);
      if (outcome == 2) begin
        current_first = cycle;
      end
      if (outcome == 1) begin
        dataset_first.push_back(current_first);
        dataset_end.push_back(cycle);
        dataset_end_ns.push_back($realtime);
        dataset_grid_free.push_back(results_taken == datasets_done);
        datasets_done++;
        if (datasets_done - results_taken > 6) begin
          fail($sformatf("in_ready: dataset %0d accepted with %0d results outstanding, at most 6 fit", datasets_done - 1, datasets_done - 1 - results_taken));
        end
      end
    end

    // egress transfer
    if (out_armed) begin
      logic [31:0] expected;
      if (expect_words.size() == 0) begin
        fail($sformatf("out_data: result word 0x%08h with no result expected", out_data));
      end
      expected = expect_words.pop_front();
      if (out_last !== (word_index == 3)) begin
        fail($sformatf("out_last: result %0d word %0d, expected %0b, seen %0b", results_taken, word_index, word_index == 3, out_last));
      end
      if (word_index == 0) begin
        if (out_data[31:24] !== 8'hA5 || out_data[23:16] !== results_taken[7:0]) begin
          fail($sformatf("out_data: result %0d header, expected 0xA5%02h...., seen 0x%08h", results_taken, results_taken[7:0], out_data));
        end
        if (results_taken >= datasets_done) begin
          fail($sformatf("out_data: result %0d offered with only %0d datasets complete", results_taken, datasets_done));
        end
        expected[23:16] = results_taken[7:0];
      end
      if (out_data !== expected) begin
        fail($sformatf("out_data: result %0d word %0d, expected 0x%08h, seen 0x%08h", results_taken, word_index, expected, out_data));
      end
      word_index++;
      if (word_index == 4) begin
        word_index = 0;
        exact_results++;
        result_end.push_back(cycle);
        results_taken++;
      end
    end
    in_armed = 0;
    out_armed = 0;
    mode_reset_step();
  end

  // stimulus and port checks, half a cycle away from the sampling edge
  always @(negedge clk) begin
    bit quiet;

    quiet = (mode_value == MODE_FUNC) && (cycle - mode_changed > 16);

    // a netlist can start in any state, and a reset that is low from time zero acts
    // only from the first rising edge, so the first two cycles are not judged
    if (!rst_n) begin
      if (cycle >= 2 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in reset: in_ready %b, out_valid %b, both expected 0", in_ready, out_valid));
      end
    end else if (release_edges < 2 && mode_value[0] == 1'b0) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("%0d edges after rst_n release: in_ready %b, out_valid %b, both expected 0 until the synchronizer releases", release_edges, in_ready, out_valid));
      end
    end else if (release_edges >= 4) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail("in_ready or out_valid unknown after reset");
      end
      if (quiet && datasets_done - results_taken <= 1 && in_ready !== 1'b1) begin
        fail($sformatf("in_ready low with %0d datasets complete and %0d results taken", datasets_done, results_taken));
      end
      if (datasets_done - results_taken >= 6 && in_ready !== 1'b0) begin
        fail("in_ready high while both store halves hold a complete dataset");
      end
    end
    check_mode_reset();

    // ingress driver, which keeps offering its beat through rst_n while hold_in_reset is set
    if (!rst_n && !hold_in_reset) begin
      in_valid = 0;
      in_taken = 0;
    end else if (!in_valid || in_taken) begin
      in_taken = 0;
      in_valid = 0;
      if (drive_queue.size() > 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (gap_percent > 0 && random_below(100) < gap_percent) begin
          gap_left = random_range(0, 5);
        end else begin
          logic [66:0] beat;
          beat = drive_queue.pop_front();
          in_valid = 1;
          in_first = beat[65];
          in_last = beat[64];
          in_data = beat[63:0];
        end
      end
    end
    if (in_valid && !in_ready && rst_n && release_edges >= 4) begin
      stall_cycles++;
    end
    in_armed = rst_n && in_valid && in_ready;

    // egress: a word offered and not taken must stay
    if (out_waiting && rst_n && ports_live()) begin
      if (out_valid !== 1'b1 || {out_last, out_data} !== out_held) begin
        fail($sformatf("out_valid dropped or out_data changed before out_ready: held 0x%09h, seen valid %b 0x%09h", out_held, out_valid, {out_last, out_data}));
      end
    end
    if (out_hold) begin
      out_ready = 0;
    end else if (stall_percent > 0) begin
      out_ready = random_below(100) >= stall_percent;
    end else begin
      out_ready = 1;
    end
    out_armed = rst_n && out_valid && out_ready;
    out_waiting = rst_n && out_valid && !out_ready;
    out_held = {out_last, out_data};

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    end
  end

  // queue a case, or its first datasets
  task automatic play(string name, int datasets = 0);
    test_case tc;
    int beat_count;
    int result_count;

    tc = get_case(name);
    if (datasets == 0) begin
      beat_count = tc.beats.size();
      result_count = tc.ends.size();
    end else begin
      beat_count = tc.ends[datasets - 1] + 1;
      result_count = datasets;
    end
    for (int i = 0; i < beat_count; i++) begin
      drive_queue.push_back(tc.beats[i]);
    end
    for (int i = 0; i < 4 * result_count; i++) begin
      expect_words.push_back(tc.words[i]);
    end
  endtask

  task automatic play_beats(string name, int first, int count);
    test_case tc;
    tc = get_case(name);
    for (int i = first; i < first + count; i++) begin
      drive_queue.push_back(tc.beats[i]);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(longint limit, string what);
    longint start;
    start = cycle;
    while (drive_queue.size() != 0 || in_valid || expect_words.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d beats left to send and %0d result words outstanding after %0d cycles", what, drive_queue.size(), expect_words.size(), limit));
      end
    end
  endtask

  function automatic longint case_cycles(string name);
    test_case tc;
    tc = get_case(name);
    return longint'(tc.beats.size()) * (100 + 3 * gap_percent) / 100 + longint'(tc.ends.size() + 1) * search_nominal(lanes) * 12 / 10 + 2000;
  endfunction

  // resets
  task automatic pulse_rst(int length = RESET_CYCLES);
    @(posedge clk);
    hold_rst(length);
  endtask

  task automatic hold_rst(int length = RESET_CYCLES);
    #1;
    rst_n = 0;
    clear_core_state();
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1;
  endtask

  task automatic pulse_trst(int length = TRST_TCK_CYCLES);
    trst_n = 0;
    mode_value = MODE_FUNC;
    mode_changed = cycle;
    #(tck_period * length);
    trst_n = 1;
  endtask

  // released on a falling edge with tms low, so the next rising edge already moves the tap
  task automatic pulse_trst_then_idcode(input string what);
    @(negedge tck);
    trst_n = 0;
    mode_value = MODE_FUNC;
    mode_changed = cycle;
    repeat (TRST_TCK_CYCLES) @(negedge tck);
    tms = 0;
    trst_n = 1;
    @(posedge tck);
    check_idcode(what);
  endtask

  task automatic pulse_both();
    @(posedge clk);
    #1;
    rst_n = 0;
    trst_n = 0;
    clear_core_state();
    mode_value = MODE_FUNC;
    mode_changed = cycle;
    fork
      begin
        #(tck_period * TRST_TCK_CYCLES);
        trst_n = 1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #1;
        rst_n = 1;
      end
    join
  endtask

  task automatic power_up();
    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    in_valid = 0;
    in_first = 0;
    in_last = 0;
    in_data = '0;
    out_ready = 0;
    scan_en = 0;
    scan_in = '0;
    clear_core_state();
    repeat (20) @(posedge clk);
    #1;
    trst_n = 1;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1;
    tap_reset();
    wait_cycles(4);
  endtask

  // tap
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  bit         tdo_shifting = 0;
  int         tdo_settled = 0;
  int         tdo_in_reset = 0;
  realtime    tap_edge_ns;
  realtime    tap_update_ns;
  realtime    capture_dr_ns;

  function automatic tap_state_t tap_next(tap_state_t state, logic select);
    case (state)
      TLR:        return select ? TLR : RTI;
      RTI:        return select ? SELECT_DR : RTI;
      SELECT_DR:  return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return select ? SELECT_DR : RTI;
      SELECT_IR:  return select ? TLR : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return select ? UPDATE_IR : SHIFT_IR;
      default:    return select ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TLR;
    end else begin
      tap_state = tap_next(tap_state, tms);
      if (tap_state == CAPTURE_DR) begin
        capture_dr_ns = $realtime;
      end
    end
  end

  // tdo is driven only in the shift states
  always @(negedge tck) begin
    tdo_shifting = (tap_state == SHIFT_DR) || (tap_state == SHIFT_IR);
    tdo_settled = trst_n ? tdo_settled + 1 : 0;
    tdo_in_reset = trst_n ? 0 : tdo_in_reset + 1;
  end

  always @(posedge tck) begin
    if (!trst_n && tdo_in_reset >= 1 && tdo !== 1'b0) begin
      fail($sformatf("tdo %b while trst_n is low", tdo));
    end
    if (trst_n && tdo_settled >= 2) begin
      if ($isunknown(tdo)) begin
        fail("tdo unknown");
      end
      if (!tdo_shifting && tdo !== 1'b0) begin
        fail($sformatf("tdo high in tap state %s", tap_state.name()));
      end
    end
  end

  task automatic tap_step(input logic select, input logic data, output logic sampled);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    tap_edge_ns = $realtime;
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (5) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] code, input bit check = 1);
    logic ignored;
    logic [3:0] captured;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_update_ns = tap_edge_ns;
    if (check && captured !== IR_CAPTURE) begin
      fail($sformatf("tdo: instruction register captured %04b, expected %04b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_dr(input int width, input logic [63:0] data, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data[i], captured[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_update_ns = tap_edge_ns;
  endtask

  task automatic set_mode(input logic [1:0] value, output logic [1:0] previous);
    logic [63:0] captured;
    tap_ir(IR_MODE);
    tap_dr(2, {62'd0, value}, captured);
    previous = captured[1:0];
    mode_value = value;
    mode_changed = cycle;
  endtask

  task automatic write_mode(input logic [1:0] value);
    logic [1:0] previous;
    set_mode(value, previous);
  endtask

  task automatic read_mode(output logic [1:0] value);
    logic [63:0] captured;
    tap_ir(IR_MODE);
    tap_dr(2, {62'd0, mode_value}, captured);
    value = captured[1:0];
  endtask

  task automatic bist_start();
    logic [63:0] captured;
    tap_ir(IR_BIST_START);
    tap_dr(1, 64'd1, captured);
    if (captured[0] !== 1'b0) begin
      fail("tdo: BIST_START captured 1, expected 0");
    end
  endtask

  task automatic read_status(output logic [16:0] status);
    logic [63:0] captured;
    tap_ir(IR_BIST_STATUS);
    tap_dr(17, 64'd0, captured);
    status = captured[16:0];
  endtask

  // polls done alone, then reads the whole status
  task automatic wait_bist_done(input longint limit, output logic [16:0] status, output realtime done_ns);
    logic [63:0] captured;
    longint start;
    start = cycle;
    tap_ir(IR_BIST_STATUS);
    captured = '0;
    while (captured[0] !== 1'b1) begin
      tap_dr(1, 64'd0, captured);
      if (cycle - start > limit) begin
        fail($sformatf("BIST_STATUS: done not seen %0d cycles after the start", limit));
      end
    end
    done_ns = tap_edge_ns;
    tap_dr(17, 64'd0, captured);
    status = captured[16:0];
  endtask

  task automatic expect_status(input logic [16:0] expected, input string what);
    logic [16:0] status;
    read_status(status);
    if (status !== expected) begin
      fail($sformatf("BIST_STATUS %s: expected done %b fail 0x%04h, seen done %b fail 0x%04h", what, expected[0], expected[16:1], status[0], status[16:1]));
    end
  endtask

  // status must hold for a while, with no run started or ended behind it
  task automatic hold_status(input logic [16:0] expected, input int polls, input string what);
    logic [63:0] captured;
    tap_ir(IR_BIST_STATUS);
    repeat (polls) begin
      tap_dr(17, 64'd0, captured);
      if (captured[16:0] !== expected) begin
        fail($sformatf("BIST_STATUS %s: expected done %b fail 0x%04h, seen done %b fail 0x%04h", what, expected[0], expected[16:1], captured[0], captured[16:1]));
      end
    end
  endtask

  task automatic scan_with_pauses();
    logic       ignored;
    logic [3:0] captured_ir;
    logic [31:0] captured_dr;

    tap_ir(4'b1111);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, IR_IDCODE[0], captured_ir[0]);
    tap_step(1, IR_IDCODE[1], captured_ir[1]);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, IR_IDCODE[2], captured_ir[2]);
    tap_step(1, IR_IDCODE[3], captured_ir[3]);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 32; i++) begin
      if (i == 16) begin
        tap_step(0, 0, ignored);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
      end
      tap_step(i == 15 || i == 31, 0, captured_dr[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    if (captured_ir !== IR_CAPTURE) begin
      fail($sformatf("tdo: instruction register captured %04b across Pause-IR, expected %04b", captured_ir, IR_CAPTURE));
    end
    if (captured_dr !== IDCODE) begin
      fail($sformatf("IDCODE across Pause-DR, after Update-IR to Select-DR: expected 0x%08h, seen 0x%08h", IDCODE, captured_dr));
    end
  endtask

  task automatic check_idcode(input string what);
    logic [63:0] captured;
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %s: expected 0x%08h, seen 0x%08h", what, IDCODE, captured[31:0]));
    end
  endtask

  task automatic check_mode(input logic [1:0] expected, input string what);
    logic [1:0] value;
    read_mode(value);
    if (value !== expected) begin
      fail($sformatf("MODE %s: expected %02b, seen %02b", what, expected, value));
    end
  endtask

  function automatic longint cycles_between(realtime from_ns, realtime to_ns);
    return longint'((to_ns - from_ns) / clk_period + 0.5);
  endfunction

  // a BIST run through the tap, from mode write to the status read
  task automatic bist_run(output logic [16:0] status, output longint run_cycles);
    realtime start_ns;
    realtime done_ns;
    write_mode(MODE_BIST);
    bist_start();
    start_ns = tap_update_ns;
    wait_bist_done(8000, status, done_ns);
    run_cycles = cycles_between(start_ns, done_ns);
  endtask

  task automatic bist_abort(input logic [1:0] stop_mode, input int after_cycles, input string what);
    logic [16:0] status;
    realtime done_ns;
    write_mode(MODE_BIST);
    bist_start();
    wait_cycles(after_cycles);
    write_mode(stop_mode);
    wait_bist_done(400, status, done_ns);
    if (status !== {16'hFFFF, 1'b1}) begin
      fail($sformatf("BIST_STATUS after %s: expected done with every fail bit set, seen done %b fail 0x%04h", what, status[0], status[16:1]));
    end
  endtask

  task automatic finish_run();
    wait_cycles(300);
    if (expect_words.size() != 0) begin
      fail($sformatf("%0d result words never arrived", expect_words.size()));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  task automatic test_workload();
    longint search_cycles;
    longint lower;
    int measured_lanes;
    int pass_cycles;
    realtime start_ns;

    watchdog_cycles = case_cycles("workload");
    power_up();
    play("workload");
    wait_idle(watchdog_cycles, "workload");

    search_cycles = 0;
    foreach (result_end[i]) begin
      if (dataset_grid_free[i] && result_end[i] - dataset_end[i] > search_cycles) begin
        search_cycles = result_end[i] - dataset_end[i];
      end
    end
    measured_lanes = 0;
    for (int candidate = 2; candidate <= 4; candidate += 2) begin
      lower = search_nominal(candidate);
      if (search_cycles >= lower && search_cycles <= lower + 250) begin
        measured_lanes = candidate;
      end
    end
    if (measured_lanes != lanes) begin
      fail($sformatf("search took %0d cycles, which fits %0d lanes, not the %0d built", search_cycles, measured_lanes, lanes));
    end

    // pass 8, from its latest start to its earliest end
    pass_cycles = 4096 / lanes + 10;
    start_ns = dataset_end_ns[0];
    $display("FIGURE search_cycles %0d", search_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE column_pass_start_ns %0d", longint'(start_ns + (GRID_LOAD_CYCLES + 20 + 8 * pass_cycles) * clk_period));
    $display("FIGURE column_pass_end_ns %0d", longint'(start_ns + (GRID_LOAD_CYCLES + 1 + 9 * pass_cycles) * clk_period));
    finish_run();
  endtask

  task automatic test_case_run(string name, string more = "");
    watchdog_cycles = case_cycles(name) + ((more != "") ? case_cycles(more) : 0);
    power_up();
    play(name);
    wait_idle(case_cycles(name), name);
    if (more != "") begin
      pulse_rst();
      play(more);
      wait_idle(case_cycles(more), more);
    end
    finish_run();
  endtask

  // random gaps and stalls; with the queue case the egress is held off until both halves fill
  task automatic test_stress(string name);
    longint low_cycles;

    gap_percent = random_range(10, 40);
    stall_percent = random_range(10, 50);
    $display("stress on %s: gaps %0d%%, stalls %0d%%", name, gap_percent, stall_percent);
    if (name == "queue") begin
      watchdog_cycles = 7 * search_nominal(lanes) * 12 / 10 + 20000;
      power_up();
      out_hold = 1;
      play("queue");
      play("queue", 1);
      play_beats("queue", 0, 12);
      low_cycles = 0;
      while (low_cycles < 300) begin
        @(negedge clk);
        low_cycles = (datasets_done - results_taken == 6 && !in_ready) ? low_cycles + 1 : 0;
        if (cycle > 5 * search_nominal(lanes) + 10000) begin
          fail($sformatf("egress held off: %0d datasets complete, %0d results taken, in_ready %b; expected 6 outstanding and in_ready low", datasets_done, results_taken, in_ready));
        end
      end
      $display("[%0t] both halves full with six results outstanding, egress released", $realtime);
      out_hold = 0;
      wait_idle(watchdog_cycles, "queue under back-pressure");
    end else begin
      watchdog_cycles = case_cycles(name) * 3 / 2;
      power_up();
      play(name);
      wait_idle(watchdog_cycles, name);
    end
    finish_run();
  endtask

  task automatic test_bist();
    logic [16:0] status;
    longint run_cycles;

    watchdog_cycles = 12000;
    power_up();
    expect_status(17'd0, "after trst_n");
    bist_run(status, run_cycles);
    if (status !== 17'd1) begin
      fail($sformatf("BIST_STATUS: expected done with no fail bit, seen done %b fail 0x%04h", status[0], status[16:1]));
    end
    check_mode(MODE_BIST, "during BIST");
    write_mode(MODE_FUNC);
    $display("FIGURE bist_cycles %0d", run_cycles);
    finish_run();
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [1:0]  previous;
    logic [3:0]  bypass_codes[12] = '{4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001,
                                       4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110, 4'b1111};

    watchdog_cycles = 20000;
    power_up();

    // identification
    check_idcode("after trst_n");
    tap_ir(IR_IDCODE);
    check_idcode("selected");
    expect_status(17'd0, "after trst_n");

    // bypass
    foreach (bypass_codes[i]) begin
      pattern = {32'(random_below(32'hFFFF_FFFF)), 32'(random_below(32'hFFFF_FFFF))};
      tap_ir(bypass_codes[i]);
      tap_dr(24, pattern, captured);
      if (captured[23:0] !== {pattern[22:0], 1'b0}) begin
        fail($sformatf("BYPASS with IR %04b: shifted 0x%06h, expected 0x%06h, seen 0x%06h", bypass_codes[i], pattern[23:0], {pattern[22:0], 1'b0}, captured[23:0]));
      end
    end

    // mode register
    check_mode(MODE_FUNC, "after trst_n");
    set_mode(MODE_TEST, previous);
    set_mode(2'b11, previous);
    if (previous !== MODE_TEST) begin
      fail($sformatf("MODE: wrote 01, read back %02b", previous));
    end
    set_mode(MODE_BIST, previous);
    if (previous !== 2'b11) begin
      fail($sformatf("MODE: wrote 11, read back %02b", previous));
    end
    set_mode(MODE_FUNC, previous);
    if (previous !== MODE_BIST) begin
      fail($sformatf("MODE: wrote 10, read back %02b", previous));
    end
    check_mode(MODE_FUNC, "written 00");

    // pauses in both scans, and Update-IR straight into Select-DR
    scan_with_pauses();

    // test-logic-reset from tms alone
    write_mode(MODE_BIST);
    tap_ir(4'b1111);
    tap_reset_tracked();
    check_idcode("after five tms ones");
    check_mode(MODE_FUNC, "after five tms ones");

    // a start outside bist mode ends at once
    bist_start();
    wait_cycles(40);
    expect_status({16'hFFFF, 1'b1}, "after a start in func mode");

    // trst_n clears the status and the mode
    write_mode(MODE_TEST);
    pulse_trst();
    wait_cycles(20);
    check_idcode("after a second trst_n");
    check_mode(MODE_FUNC, "after a second trst_n");
    expect_status(17'd0, "after a second trst_n");
    finish_run();
  endtask

  // mode changes in mid-traffic and in mid-BIST
  task automatic test_modes();
    int exact_before;
    int resets_before;

    watchdog_cycles = 2 * case_cycles("config_change") + case_cycles("queue") + 3 * (case_cycles("config_copy") + 30000);
    power_up();

    // bist mode during the first two datasets resets the core, so nothing in
    // flight comes out and a replay of the case is exact from sequence 0
    play("config_change");
    wait_cycles(random_range(600, 6500));
    note("mode to bist in mid-traffic");
    resets_before = core_resets_seen();
    write_mode(MODE_BIST);
    wait_cycles(random_range(50, 600));
    write_mode(MODE_FUNC);
    note("mode back to func");
    wait_cycles(8);
    if (core_resets_seen() != resets_before + 1) begin
      fail("bist mode in mid-traffic did not reset the core");
    end
    play("config_change");
    wait_idle(case_cycles("config_change"), "config_change after a mode change");
    if (results_taken != 3) begin
      fail($sformatf("config_change after a mode change: %0d results, 3 expected", results_taken));
    end

    // bist_mode falls, then test_mode rises, in mid-run
    note("BIST aborted by bist_mode");
    bist_abort(MODE_FUNC, random_range(200, 4000), "bist_mode fell");
    note("BIST aborted by test_mode");
    bist_abort(2'b11, random_range(200, 4000), "test_mode rose");
    write_mode(MODE_FUNC);
    wait_cycles(20);

    // the next dataset is exact
    note("dataset after the aborted runs");
    exact_before = exact_results;
    play("config_change", 1);
    wait_idle(case_cycles("queue"), "first dataset after aborted BIST runs");
    if (exact_results != exact_before + 1) begin
      fail("the dataset after the aborted runs was not checked in full");
    end

    // searches interrupted in their fifth pass
    mode_exit_runs();
    finish_run();
  endtask

  task automatic test_resets();
    watchdog_cycles = 3 * case_cycles("queue") + 2 * case_cycles("config_change") + 40000;
    power_up();

    // rst_n alone in mid-traffic, then a beat in the first cycle after it
    play("config_change");
    wait_cycles(random_range(300, 9000));
    note("rst_n in mid-traffic");
    pulse_rst();
    play("config_change", 1);

    // trst_n alone in mid-traffic, then an IDCODE scan in the first tck cycle after it
    wait_cycles(random_range(100, 3000));
    note("trst_n in mid-traffic");
    pulse_trst_then_idcode("after trst_n in mid-traffic");
    wait_idle(case_cycles("queue"), "config_change after rst_n");

    // rst_n in each cycle after a dataset's last beat, then one clean dataset
    note("rst_n swept over the cycles after a last beat");
    for (int offset = 0; offset <= 40; offset++) begin
      play("queue", 1);
      wait (datasets_done == 1);
      repeat (offset) @(posedge clk);
      hold_rst();
    end
    play("queue", 1);
    wait_idle(case_cycles("queue"), "queue after the reset sweep");

    // status survives rst_n after a failing run, and no run starts
    note("rst_n after an aborted run");
    bist_abort(MODE_FUNC, random_range(500, 3000), "bist_mode fell");
    write_mode(MODE_BIST);
    pulse_rst();
    hold_status({16'hFFFF, 1'b1}, 12, "after rst_n");
    write_mode(MODE_FUNC);

    // trst_n alone in mid-BIST
    note("trst_n in mid-BIST");
    write_mode(MODE_BIST);
    bist_start();
    wait_cycles(random_range(200, 4000));
    pulse_trst();
    tap_reset();
    wait_cycles(10);
    check_mode(MODE_FUNC, "after trst_n in mid-BIST");
    hold_status(17'd0, 12, "after trst_n in mid-BIST");

    // both resets at their minimum lengths, in mid-BIST and in mid-traffic
    note("both resets in mid-BIST");
    write_mode(MODE_BIST);
    bist_start();
    wait_cycles(random_range(200, 4000));
    pulse_both();
    tap_reset();
    wait_cycles(10);
    hold_status(17'd0, 4, "after both resets in mid-BIST");
    note("both resets in mid-traffic");
    play("config_change");
    wait_cycles(random_range(300, 9000));
    pulse_both();
    play("config_change", 1);
    wait_idle(case_cycles("queue"), "config_change after both resets");
    tap_reset();
    check_idcode("after both resets");
    check_mode(MODE_FUNC, "after both resets");
    expect_status(17'd0, "after both resets");
    finish_run();
  endtask

  // resets swept over the cycles in which a start crosses from tck to clk
  task automatic reset_near_start(input bit tap_reset_line, input int offset);
    realtime update_ns;
    realtime target_ns;
    logic [63:0] captured;

    write_mode(MODE_BIST);
    tap_ir(IR_BIST_START);
    fork
      tap_dr(1, 64'd1, captured);
      begin
        wait (tap_state == CAPTURE_DR);
        update_ns = capture_dr_ns + 4 * tck_period;
        target_ns = update_ns + offset * clk_period;
        if (target_ns > $realtime) begin
          #(target_ns - $realtime);
        end
        if (tap_reset_line) begin
          @(posedge clk);
          #1;
          note($sformatf("trst_n asserted %0.1f cycles after the start update", ($realtime - update_ns) / clk_period));
          pulse_trst();
        end else begin
          pulse_rst();
          note($sformatf("rst_n released %0.1f cycles after the start update", ($realtime - update_ns) / clk_period));
        end
      end
    join
  endtask

  task automatic test_sweep();
    logic [16:0] status;
    realtime done_ns;
    int trst_offsets[$] = '{-1, 0, 1, 2, 3, 4, 5, 6};
    int rst_offsets[$] = '{-17, -16, -15, -14, -13, 0, 1, 3};

    watchdog_cycles = 9 * 7000 + 10000;
    power_up();
    foreach (trst_offsets[i]) begin
      reset_near_start(1, trst_offsets[i]);
      tap_reset();
      wait_cycles(10);
      check_mode(MODE_FUNC, $sformatf("after trst_n %0d cycles from a start", trst_offsets[i]));
      hold_status(17'd0, 4, $sformatf("after trst_n %0d cycles from a start", trst_offsets[i]));

      // the next start runs once and passes
      reset_near_start(0, rst_offsets[i]);
      wait_bist_done(8000, status, done_ns);
      if (status !== 17'd1) begin
        fail($sformatf("BIST_STATUS with rst_n %0d cycles from its start: expected done with no fail bit, seen done %b fail 0x%04h", rst_offsets[i], status[0], status[16:1]));
      end
      hold_status(17'd1, 2, "after a run with rst_n near its start");
      write_mode(MODE_FUNC);
    end

    note("rst_n in mid-BIST");
    write_mode(MODE_BIST);
    bist_start();
    wait_cycles(random_range(1000, 4500));
    pulse_rst();
    wait_bist_done(8000, status, done_ns);
    if (status !== 17'd1) begin
      fail($sformatf("BIST_STATUS with rst_n in mid-run: expected done with no fail bit, seen done %b fail 0x%04h", status[0], status[16:1]));
    end
    write_mode(MODE_FUNC);
    finish_run();
  endtask

  `include "ingress_tests.svh"
  `include "review_tests.svh"

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    settings_ready = 1;
    $display("test %s, seed %0d, lanes %0d, clk %0.2f ns, tck %0.2f ns", test_name, seed, lanes, clk_period, tck_period);

    case (test_name)
      "workload":      test_workload();
      "config_change": test_config_cases();
      "malformed":     test_case_run("malformed", "error_saturation");
      "edges":         test_case_run("edges", "full_scale");
      "stress": begin
        string name;
        if (!$value$plusargs("case=%s", name)) begin
          name = "queue";
        end
        test_stress(name);
      end
      "bist":          test_bist();
      "tap":           test_tap();
      "modes":         test_modes();
      "resets":        test_resets();
      "sweep":         test_sweep();
      "reset_in_packet": test_reset_in_packet();
      default:         run_review_test(test_name);
    endcase
  end

endmodule

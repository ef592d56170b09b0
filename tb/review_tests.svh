  // core reset from the mode bits
  // The bench keeps its own copy of the two-stage mode synchronizers and of the
  // core reset synchronizer, so that it knows the exact cycles in which the core
  // must be in reset after a MODE update, a test-logic-reset or trst_n.
  logic [1:0] mode_sync_first = '0;
  logic [1:0] mode_synced = '0;
  bit         core_release_first = 0;
  bit         core_released = 0;
  bit         core_was_reset = 0;
  int         mode_resets = 0;

  function automatic int core_resets_seen();
    return mode_resets;
  endfunction

  function automatic bit synced_test_mode();
    return trst_n && mode_synced[0];
  endfunction

  // in test mode the core sees rst_n directly
  function automatic bit core_reset_due();
    if (synced_test_mode()) begin
      return !rst_n;
    end
    return !(rst_n && core_released);
  endfunction

  // ports are judged only while the core runs outside test mode
  function automatic bit ports_live();
    return !synced_test_mode() && !core_reset_due();
  endfunction

  // monitor state only; what the core held is gone and sequence numbers restart
  function automatic void forget_core_state();
    drive_queue.delete();
    expect_words.delete();
    in_taken = 1;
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

  // one clk edge of the model, after the transfers of that edge
  function automatic void mode_reset_step();
    bit hold;
    bit reset_before;

    reset_before = core_reset_due();
    hold = trst_n && (mode_synced != 2'b00);
    if (!rst_n || hold) begin
      core_release_first = 0;
      core_released = 0;
    end else begin
      core_released = core_release_first;
      core_release_first = 1;
    end
    if (!trst_n) begin
      mode_sync_first = '0;
      mode_synced = '0;
    end else begin
      mode_synced = mode_sync_first;
      mode_sync_first = mode_value;
    end

    if (rst_n && !reset_before && core_reset_due()) begin
      note($sformatf("core reset by mode %02b", mode_value));
      forget_core_state();
      mode_resets++;
    end
  endfunction

  function automatic void check_mode_reset();
    if (cycle >= 2 && rst_n && core_reset_due() && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("core reset by mode %02b: in_ready %b, out_valid %b, both expected 0", mode_value, in_ready, out_valid));
    end
  endfunction

  // five tms ones; the mode register clears on the edge after the controller
  // enters test-logic-reset. The state is read 1 ns after the edge, because the
  // bench's controller model moves on that same edge.
  task automatic tap_reset_tracked();
    logic ignored;
    bit   in_reset_state;
    repeat (5) begin
      #1;
      in_reset_state = (tap_state == TLR);
      tap_step(1, 0, ignored);
      if (in_reset_state && mode_value != MODE_FUNC) begin
        mode_value = MODE_FUNC;
        mode_changed = cycle;
      end
    end
    tap_step(0, 0, ignored);
  endtask

  // beats of one dataset of a case, from the beat after the dataset before it
  task automatic play_dataset(string name, int index, bit with_result);
    test_case tc;
    int first;
    tc = get_case(name);
    first = (index == 0) ? 0 : tc.ends[index - 1] + 1;
    for (int i = first; i <= tc.ends[index]; i++) begin
      drive_queue.push_back(tc.beats[i]);
    end
    if (with_result) begin
      for (int i = 0; i < 4; i++) begin
        expect_words.push_back(tc.words[4 * index + i]);
      end
    end
  endtask

  // configuration copy
  // Datasets 0, 1 and 2 at full rate. Dataset 2 refills half 0 and the copy
  // beside it while dataset 0 is still searched, so the overlap is checked.
  task automatic config_copy_run();
    longint first_word = 0;

    play("config_copy");
    while (results_taken == 0 && word_index == 0) begin
      @(negedge clk);
    end
    first_word = cycle;
    wait_idle(case_cycles("config_copy"), "config_copy");
    if (dataset_first.size() != 3) begin
      fail($sformatf("config_copy: %0d datasets seen, 3 expected", dataset_first.size()));
    end
    note($sformatf("config_copy: dataset 0 complete at %0d, dataset 2 from %0d to %0d, first result word at %0d", dataset_end[0], dataset_first[2], dataset_end[2], first_word));
    if (dataset_first[2] >= first_word || dataset_end[2] >= first_word) begin
      fail($sformatf("config_copy: dataset 2 (cycles %0d to %0d) did not overlap the search of dataset 0 (first result word at %0d)", dataset_first[2], dataset_end[2], first_word));
    end
  endtask

  task automatic test_config_cases();
    watchdog_cycles = case_cycles("config_change") + case_cycles("config_copy");
    power_up();
    play("config_change");
    wait_idle(case_cycles("config_change"), "config_change");
    pulse_rst();
    config_copy_run();
    finish_run();
  endtask

  task automatic test_config_copy();
    watchdog_cycles = case_cycles("config_copy");
    power_up();
    config_copy_run();
    finish_run();
  endtask

  // mode exit
  // dataset 2 of config_copy is the shortest, so it is used for the search that
  // is interrupted and for the one that follows
  task automatic random_test_clocks(int cycles);
    real saved_period;
    saved_period = clk_period;
    for (int i = 0; i < cycles; i++) begin
      if (random_below(16) == 0) begin
        clk_period = (random_below(2) == 0) ? 40.0 : 8.0 + random_below(25);
        scan_en = random_below(2);
        scan_in = 16'(random_below(65536));
      end
      @(negedge clk);
    end
    clk_period = saved_period;
    scan_en = 0;
    scan_in = '0;
    wait_cycles(2);
  endtask

  task automatic interrupted_search(string exit_kind);
    int   pass_cycles;
    int   done_before;
    int   resets_before;
    logic [16:0] status;
    realtime done_ns;

    note($sformatf("search interrupted by %s", exit_kind));
    done_before = datasets_done;
    play_dataset("config_copy", 2, 0);
    wait (datasets_done == done_before + 1);
    pass_cycles = 4096 / lanes + 10;
    while (cycle < dataset_end[done_before] + GRID_LOAD_CYCLES + 20 + 4 * pass_cycles + pass_cycles / 2) begin
      @(negedge clk);
    end
`ifdef INTERNAL_PROBES
    if (dut.u_engine.u_sequencer.pass !== 4'd4) begin
      fail($sformatf("mode exit: pass counter at %0d where the fifth pass was due", dut.u_engine.u_sequencer.pass));
    end
`endif
    resets_before = mode_resets;

    if (exit_kind == "test") begin
      out_hold = 1;
      write_mode(MODE_TEST);

      // in test mode the core takes rst_n past its synchronizer, so it is held
      // only while rst_n is low and runs again from the next edge
      wait_cycles(4);
      pulse_rst();
      wait_cycles(3);
      if (in_ready !== 1'b1) begin
        fail("test mode: in_ready low three cycles after rst_n, which the core takes directly");
      end
      random_test_clocks(10000);
      write_mode(MODE_FUNC);
      // shifting loads the bist controller, the collars and the clk ends of
      // the toggles on a netlist with chains, so trst_n follows every scan
      wait_cycles(8);
      pulse_trst();
    end else begin
      write_mode(MODE_BIST);
      bist_start();
      wait_bist_done(8000, status, done_ns);
      if (status !== 17'd1) begin
        fail($sformatf("BIST_STATUS after an interrupted search: expected done with no fail bit, seen done %b fail 0x%04h", status[0], status[16:1]));
      end
      if (exit_kind == "bist") begin
        write_mode(MODE_FUNC);
      end else begin
        tap_reset_tracked();
        if (mode_value != MODE_FUNC) begin
          fail("five tms ones did not reach test-logic-reset");
        end
      end
    end
    wait_cycles(8);
    out_hold = 0;
    if (mode_resets != resets_before + 1) begin
      fail($sformatf("mode exit by %s: %0d core resets seen, 1 expected", exit_kind, mode_resets - resets_before));
    end

    // a new dataset gives the model's result with sequence number 0
    play_dataset("config_copy", 2, 1);
    wait_idle(case_cycles("config_copy"), {"dataset after the exit by ", exit_kind});
    if (results_taken != 1) begin
      fail($sformatf("mode exit by %s: %0d results after the exit, 1 expected", exit_kind, results_taken));
    end
    if (exit_kind == "test-logic-reset") begin
      check_idcode("after test-logic-reset");
      check_mode(MODE_FUNC, "after test-logic-reset");
      expect_status(17'd1, "after test-logic-reset");
    end
  endtask

  task automatic mode_exit_runs();
    interrupted_search("bist");
    interrupted_search("test");
    interrupted_search("test-logic-reset");
  endtask

  task automatic test_mode_exit();
    watchdog_cycles = 3 * (case_cycles("config_copy") + 30000);
    power_up();
    mode_exit_runs();
    finish_run();
  endtask

`ifdef INTERNAL_PROBES
  `define PROBE_BANK(n) dut.u_engine.u_banks.u_bank``n
  `define PROBE_STORE(n) dut.u_store.u_store``n
  `define PROBE_PINS(path) ^{path.men, path.wen, path.ren, path.addr, path.din}

  // functional enables and the pins' parity of the 16 wrappers, banks first
  logic [15:0] probe_enable;
  logic [15:0] probe_parity;
  logic [15:0] probe_pins;

  assign probe_enable = {`PROBE_STORE(7).men, `PROBE_STORE(6).men, `PROBE_STORE(5).men, `PROBE_STORE(4).men,
                         `PROBE_STORE(3).men, `PROBE_STORE(2).men, `PROBE_STORE(1).men, `PROBE_STORE(0).men,
                         `PROBE_BANK(7).men, `PROBE_BANK(6).men, `PROBE_BANK(5).men, `PROBE_BANK(4).men,
                         `PROBE_BANK(3).men, `PROBE_BANK(2).men, `PROBE_BANK(1).men, `PROBE_BANK(0).men};

  assign probe_parity = {`PROBE_STORE(7).pin_parity, `PROBE_STORE(6).pin_parity, `PROBE_STORE(5).pin_parity, `PROBE_STORE(4).pin_parity,
                         `PROBE_STORE(3).pin_parity, `PROBE_STORE(2).pin_parity, `PROBE_STORE(1).pin_parity, `PROBE_STORE(0).pin_parity,
                         `PROBE_BANK(7).pin_parity, `PROBE_BANK(6).pin_parity, `PROBE_BANK(5).pin_parity, `PROBE_BANK(4).pin_parity,
                         `PROBE_BANK(3).pin_parity, `PROBE_BANK(2).pin_parity, `PROBE_BANK(1).pin_parity, `PROBE_BANK(0).pin_parity};

  assign probe_pins = {`PROBE_PINS(`PROBE_STORE(7)), `PROBE_PINS(`PROBE_STORE(6)), `PROBE_PINS(`PROBE_STORE(5)), `PROBE_PINS(`PROBE_STORE(4)),
                       `PROBE_PINS(`PROBE_STORE(3)), `PROBE_PINS(`PROBE_STORE(2)), `PROBE_PINS(`PROBE_STORE(1)), `PROBE_PINS(`PROBE_STORE(0)),
                       `PROBE_PINS(`PROBE_BANK(7)), `PROBE_PINS(`PROBE_BANK(6)), `PROBE_PINS(`PROBE_BANK(5)), `PROBE_PINS(`PROBE_BANK(4)),
                       `PROBE_PINS(`PROBE_BANK(3)), `PROBE_PINS(`PROBE_BANK(2)), `PROBE_PINS(`PROBE_BANK(1)), `PROBE_PINS(`PROBE_BANK(0))};

  // enables at the macro pins, which test mode must hold low whatever the requests
  logic [31:0] probe_macro_enable;

  assign probe_macro_enable = {`PROBE_STORE(7).u_macro.A_MEN, `PROBE_STORE(6).u_macro.A_MEN, `PROBE_STORE(5).u_macro.A_MEN, `PROBE_STORE(4).u_macro.A_MEN,
                               `PROBE_STORE(3).u_macro.A_MEN, `PROBE_STORE(2).u_macro.A_MEN, `PROBE_STORE(1).u_macro.A_MEN, `PROBE_STORE(0).u_macro.A_MEN,
                               `PROBE_BANK(7).u_macro.A_MEN, `PROBE_BANK(6).u_macro.A_MEN, `PROBE_BANK(5).u_macro.A_MEN, `PROBE_BANK(4).u_macro.A_MEN,
                               `PROBE_BANK(3).u_macro.A_MEN, `PROBE_BANK(2).u_macro.A_MEN, `PROBE_BANK(1).u_macro.A_MEN, `PROBE_BANK(0).u_macro.A_MEN,
                               `PROBE_STORE(7).u_macro.A_BIST_MEN, `PROBE_STORE(6).u_macro.A_BIST_MEN, `PROBE_STORE(5).u_macro.A_BIST_MEN, `PROBE_STORE(4).u_macro.A_BIST_MEN,
                               `PROBE_STORE(3).u_macro.A_BIST_MEN, `PROBE_STORE(2).u_macro.A_BIST_MEN, `PROBE_STORE(1).u_macro.A_BIST_MEN, `PROBE_STORE(0).u_macro.A_BIST_MEN,
                               `PROBE_BANK(7).u_macro.A_BIST_MEN, `PROBE_BANK(6).u_macro.A_BIST_MEN, `PROBE_BANK(5).u_macro.A_BIST_MEN, `PROBE_BANK(4).u_macro.A_BIST_MEN,
                               `PROBE_BANK(3).u_macro.A_BIST_MEN, `PROBE_BANK(2).u_macro.A_BIST_MEN, `PROBE_BANK(1).u_macro.A_BIST_MEN, `PROBE_BANK(0).u_macro.A_BIST_MEN};

  // no functional request while the port is not allowed, outside test mode
  always @(negedge clk) begin
    if (cycle >= 2 && dut.u_test_control.test_mode === 1'b0 && dut.macro_ctl[1] !== 1'b1 && probe_enable !== 16'd0) begin
      fail($sformatf("functional enable 0x%04h (stores, banks) while macro_ctl[1] is %b", probe_enable, dut.macro_ctl[1]));
    end
  end

  // state set by deposit, one clk edge, then the registers are read back
  event        probe_deposit;
  logic [63:0] probe_read_data [8];
  logic [63:0] probe_write_data [8];
  bit          probe_bypass [8];

  for (genvar b = 0; b < 8; b++) begin : g_probe_bank
    always @(probe_deposit) begin
      dut.u_engine.u_banks.g_bank[b].read_data = probe_read_data[b];
      dut.u_engine.u_banks.g_bank[b].write_register = probe_write_data[b];
      dut.u_engine.u_banks.g_bank[b].bypass_select = probe_bypass[b];
    end
  end

  task automatic deposit_pins();
    for (int b = 0; b < 8; b++) begin
      probe_read_data[b] = {32'(random_below(32'hFFFF_FFFF)), 32'(random_below(32'hFFFF_FFFF))};
      probe_write_data[b] = {32'(random_below(32'hFFFF_FFFF)), 32'(random_below(32'hFFFF_FFFF))};
      probe_bypass[b] = 1;
      dut.u_engine.u_banks.men[b] = random_below(2);
      dut.u_engine.u_banks.wen[b] = random_below(2);
      dut.u_engine.u_banks.ren[b] = random_below(2);
      dut.u_engine.u_banks.addr[b] = 9'(random_below(512));
    end
    dut.u_ingress.u_accumulator.st_wr_en = random_below(2);
    dut.u_ingress.u_accumulator.st_wr_half = random_below(2);
    dut.u_ingress.u_accumulator.st_wr_channel = 4'(random_below(16));
    dut.u_ingress.u_accumulator.st_wr_period = 6'(random_below(64));
    dut.u_ingress.u_accumulator.st_wr_data = 32'(random_below(32'hFFFF_FFFF));
    ->probe_deposit;
    #0;
  endtask

  // pin parity seen after one capture edge, against the parity due before it
  task automatic capture_parity(output logic [15:0] due, output logic [15:0] seen);
    #1;
    due = probe_pins;
    @(posedge clk);
    #1;
    seen = probe_parity;
  endtask

  task automatic test_observe();
    logic [15:0] due;
    logic [15:0] seen;

    watchdog_cycles = 4000;
    power_up();
    write_mode(MODE_TEST);
    wait_cycles(4);

    // every wrapper captures the parity of its functional pins
    repeat (24) begin
      @(negedge clk);
      deposit_pins();
      #1;
      if (probe_macro_enable !== 32'd0) begin
        fail($sformatf("test mode: macro enables 0x%08h (BIST, then functional; stores, banks) with requests 0x%04h", probe_macro_enable, probe_enable));
      end
      capture_parity(due, seen);
      if (seen !== due) begin
        fail($sformatf("pin_parity (stores, banks): expected 0x%04h, seen 0x%04h", due, seen));
      end
    end

    // bank 3 address bit 8 stuck at 0
    @(negedge clk);
    deposit_pins();
    dut.u_engine.u_banks.addr[3] = dut.u_engine.u_banks.addr[3] | 9'h100;
    #1;
    due = probe_pins;
    force `PROBE_BANK(3).addr[8] = 1'b0;
    @(posedge clk);
    #1;
    seen = probe_parity;
    release `PROBE_BANK(3).addr[8];
    note($sformatf("bank 3 A_ADDR[8] stuck at 0: parity due %b, captured %b", due[3], seen[3]));
    if (seen[3] === due[3]) begin
      fail("bank 3 A_ADDR[8] stuck at 0 left its pin_parity unchanged");
    end

    // store 2 data bit 9 stuck at 0
    @(negedge clk);
    deposit_pins();
    dut.u_ingress.u_accumulator.st_wr_data = dut.u_ingress.u_accumulator.st_wr_data | 32'h200;
    #1;
    due = probe_pins;
    force `PROBE_STORE(2).din[9] = 1'b0;
    @(posedge clk);
    #1;
    seen = probe_parity;
    release `PROBE_STORE(2).din[9];
    note($sformatf("store 2 A_DIN[9] stuck at 0: parity due %b, captured %b", due[10], seen[10]));
    if (seen[10] === due[10]) begin
      fail("store 2 A_DIN[9] stuck at 0 left its pin_parity unchanged");
    end

    // the lane input registers take the read-data register, or with bypass_select the write register
    for (int select = 0; select < 2; select++) begin
      repeat (8) begin
        int source_bank [4];
        int source_half [4];
        logic [31:0] expected_lower [4];
        @(negedge clk);
        deposit_pins();
        for (int b = 0; b < 8; b++) begin
          probe_bypass[b] = select;
        end
        for (int lane = 0; lane < lanes; lane++) begin
          source_bank[lane] = random_below(8);
          source_half[lane] = random_below(2);
          dut.u_engine.u_read_crossbar.lower_select[lane] = 16'(1) << (2 * source_bank[lane] + source_half[lane]);
        end
        ->probe_deposit;
        #1;
        for (int lane = 0; lane < lanes; lane++) begin
          logic [63:0] word;
          word = select ? probe_write_data[source_bank[lane]] : probe_read_data[source_bank[lane]];
          expected_lower[lane] = word[32 * source_half[lane] +: 32];
        end
        @(posedge clk);
        #1;
        for (int lane = 0; lane < lanes; lane++) begin
          if (dut.u_engine.u_read_crossbar.lower[lane * 32 +: 32] !== expected_lower[lane]) begin
            fail($sformatf("bypass_select %0d: lane %0d input from bank %0d half %0d, expected 0x%08h, seen 0x%08h", select, lane, source_bank[lane], source_half[lane], expected_lower[lane], dut.u_engine.u_read_crossbar.lower[lane * 32 +: 32]));
          end
        end
      end
    end
    write_mode(MODE_FUNC);
    finish_run();
  endtask

  // BIST against a short between data bits 4 and 5, which reads as their AND
  task automatic test_bist_short(bit on_write);
    logic [16:0] status;
    longint run_cycles;
    logic [16:0] expected;

    watchdog_cycles = 12000;
    power_up();
    if (on_write) begin
      force `PROBE_STORE(6).u_macro.A_BIST_DIN[5:4] = {2{`PROBE_STORE(6).bist_data & !`PROBE_STORE(6).bist_data}};
      expected = {16'h4000, 1'b1};
    end else begin
      force `PROBE_BANK(5).dout[5:4] = {2{`PROBE_BANK(5).u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[4] & `PROBE_BANK(5).u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5]}};
      expected = {16'h0020, 1'b1};
    end
    bist_run(status, run_cycles);
    if (status !== expected) begin
      fail($sformatf("BIST_STATUS with a short between bits 4 and 5: expected done %b fail 0x%04h, seen done %b fail 0x%04h", expected[0], expected[16:1], status[0], status[16:1]));
    end
    write_mode(MODE_FUNC);
    finish_run();
  endtask
`endif

  task automatic run_review_test(string name);
    case (name)
      "config_copy": test_config_copy();
      "mode_exit":   test_mode_exit();
`ifdef INTERNAL_PROBES
      "observe":           test_observe();
      "bist_short_read":   test_bist_short(0);
      "bist_short_write":  test_bist_short(1);
`endif
      default:       fail({"unknown test ", name});
    endcase
  endtask

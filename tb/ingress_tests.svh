  // monitor state only; the source keeps its queue and the beat it offers
  function automatic void clear_monitor();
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

  // beats first to stop - 1 of a case, with the results of the datasets they complete
  task automatic queue_segment(test_case tc, int first, int stop, inout int dataset);
    for (int i = first; i < stop; i++) begin
      drive_queue.push_back(tc.beats[i]);
    end
    while (dataset < tc.ends.size() && tc.ends[dataset] < stop) begin
      for (int word = 0; word < 4; word++) begin
        expect_words.push_back(tc.words[4 * dataset + word]);
      end
      dataset++;
    end
  endtask

  // rst_n alone before every beat that the case marks, with the beat offered
  // through the reset and taken in the first cycle that in_ready allows
  task automatic play_with_resets(string name);
    test_case tc;
    int first;
    int stop;
    int dataset;
    longint taken;

    tc = get_case(name);
    hold_in_reset = 1;
    first = 0;
    dataset = 0;
    while (first < tc.beats.size()) begin
      stop = first + 1;
      while (stop < tc.beats.size() && !tc.beats[stop][66]) begin
        stop++;
      end

      if (tc.beats[first][66]) begin
        @(posedge clk);
        #1;
        rst_n = 0;
        clear_monitor();
        note($sformatf("rst_n alone before beat %0d of %s, in_first %b, in_last %b", first, name, tc.beats[first][65], tc.beats[first][64]));
        queue_segment(tc, first, stop, dataset);
        repeat (RESET_CYCLES) @(posedge clk);
        if (in_valid !== 1'b1 || {in_first, in_last, in_data} !== tc.beats[first][65:0]) begin
          fail($sformatf("source dropped beat %0d of %s during rst_n", first, name));
        end
        #1;
        rst_n = 1;
        taken = cycle;
        while (!in_taken) begin
          @(posedge clk);
          #1;
        end
        note($sformatf("held beat taken %0d edges after the release", cycle - taken));
      end else begin
        queue_segment(tc, first, stop, dataset);
      end
      wait_idle(case_cycles(name), name);
      first = stop;
    end
    hold_in_reset = 0;
  endtask

  task automatic test_reset_in_packet();
    watchdog_cycles = case_cycles("reset_in_packet") + case_cycles("framing") + 4 * search_nominal(lanes);
    power_up();

    // rst_n in a period body, between packets and in a configuration body
    play_with_resets("reset_in_packet");

    // header without in_first, in_first inside a body, discarding ended by in_first
    pulse_rst();
    play("framing");
    wait_idle(case_cycles("framing"), "framing");
    finish_run();
  endtask

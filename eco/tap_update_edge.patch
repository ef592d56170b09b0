Release 1.2: the TAP latches the instruction, the MODE register and the BIST_START request on the falling
edge of tck in Update-IR and Update-DR, and Test-Logic-Reset selects IDCODE and clears the mode on the
falling edge in that state, as IEEE 1149.1 asks, so a tck stopped low there leaves nothing pending. The
bench's copy of the mode register follows those edges, and test tap ends by stopping tck low in Update-DR
after a MODE write and in Test-Logic-Reset after five tms ones. Applied after bist_compare.patch.
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -80,22 +80,32 @@
     end
   end
 
-  // instruction register
+  // instruction register: captured and shifted on the rising edge of tck
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ir_shift <= IR_IDCODE;
-      instruction <= IR_IDCODE;
     end else begin
       unique case (state)
-        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
-        CAPTURE_IR:       ir_shift <= 4'b0001;
-        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
-        UPDATE_IR:        instruction <= ir_shift;
-        default:          ;
+        CAPTURE_IR: ir_shift <= 4'b0001;
+        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
+        default:    ;
       endcase
     end
   end
 
+  // The parallel outputs change on the falling edge of tck in the state, as
+  // IEEE 1149.1 asks, so a TAP whose tck stops low in Update-IR, Update-DR or
+  // Test-Logic-Reset has already acted. Test-Logic-Reset selects IDCODE.
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      instruction <= IR_IDCODE;
+    end else if (state == TEST_LOGIC_RESET) begin
+      instruction <= IR_IDCODE;
+    end else if (state == UPDATE_IR) begin
+      instruction <= ir_shift;
+    end
+  end
+
   // bist status crossing from clk
   synchronizer u_done_sync (
     .clk  (tck),
@@ -136,8 +146,9 @@
     end
   end
 
-  // mode register and bist start
-  always_ff @(posedge tck or negedge trst_n) begin
+  // mode register and bist start, on the falling edge of tck in Update-DR;
+  // Test-Logic-Reset clears the mode on the falling edge in that state
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       mode <= 2'b00;
     end else if (state == TEST_LOGIC_RESET) begin
@@ -151,7 +162,7 @@
   // toggle is answered by exactly one flip of the done toggle
   assign start_request = (state == UPDATE_DR) && (instruction == IR_BIST_START) && dr_shift[0];
 
-  always_ff @(posedge tck or negedge trst_n) begin
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       bist_start_toggle <= 1'b0;
       started <= 1'b0;
--- a/tb/pandeirox_tb.sv
+++ b/tb/pandeirox_tb.sv
@@ -303,6 +303,8 @@
   // mode as last written through the tap
   logic [1:0]  mode_value = MODE_FUNC;
   longint      mode_changed = 0;
+  logic [1:0]  mode_pending = MODE_FUNC;
+  bit          mode_write_due = 0;
 
   function automatic void clear_core_state();
     drive_queue.delete();
@@ -338,6 +340,10 @@
     end
   end
 
+  // tck can be stopped low, as a tester may: with tck_hold_low set it falls as
+  // usual and then rests low until the flag clears, keeping its phase
+  bit tck_hold_low = 0;
+
   initial begin
     real phase;
     tck = 0;
@@ -345,7 +351,10 @@
     phase = clk_period / 2.0 * (0.33 + 0.22 * (seed % 3));
     #(phase);
     forever begin
-      #(tck_period / 2.0) tck = ~tck;
+      #(tck_period / 2.0);
+      if (tck || !tck_hold_low) begin
+        tck = ~tck;
+      end
     end
   end
 
@@ -556,6 +565,7 @@
     trst_n = 0;
     mode_value = MODE_FUNC;
     mode_changed = cycle;
+    mode_write_due = 0;
     #(tck_period * length);
     trst_n = 1;
   endtask
@@ -566,6 +576,7 @@
     trst_n = 0;
     mode_value = MODE_FUNC;
     mode_changed = cycle;
+    mode_write_due = 0;
     repeat (TRST_TCK_CYCLES) @(negedge tck);
     tms = 0;
     trst_n = 1;
@@ -581,6 +592,7 @@
     clear_core_state();
     mode_value = MODE_FUNC;
     mode_changed = cycle;
+    mode_write_due = 0;
     fork
       begin
         #(tck_period * TRST_TCK_CYCLES);
@@ -663,6 +675,28 @@
     end
   end
 
+  // The TAP acts on the falling edge of tck in Update-IR, Update-DR and
+  // Test-Logic-Reset, so the bench's copy of the mode register changes there: a
+  // MODE write that set_mode or read_mode announced takes effect in Update-DR,
+  // and Test-Logic-Reset clears the mode.
+  always @(negedge tck) begin
+    if (trst_n) begin
+      if (tap_state == UPDATE_IR || tap_state == UPDATE_DR) begin
+        tap_update_ns = $realtime;
+      end
+      if (tap_state == UPDATE_DR && mode_write_due) begin
+        mode_write_due = 0;
+        if (mode_pending != mode_value) begin
+          mode_value = mode_pending;
+          mode_changed = cycle;
+        end
+      end else if (tap_state == TLR && mode_value != MODE_FUNC) begin
+        mode_value = MODE_FUNC;
+        mode_changed = cycle;
+      end
+    end
+  end
+
   // tdo is driven only in the shift states
   always @(negedge tck) begin
     tdo_shifting = (tap_state == SHIFT_DR) || (tap_state == SHIFT_IR);
@@ -711,7 +745,6 @@
     end
     tap_step(1, 0, ignored);
     tap_step(0, 0, ignored);
-    tap_update_ns = tap_edge_ns;
     if (check && captured !== IR_CAPTURE) begin
       fail($sformatf("tdo: instruction register captured %04b, expected %04b", captured, IR_CAPTURE));
     end
@@ -728,16 +761,18 @@
     end
     tap_step(1, 0, ignored);
     tap_step(0, 0, ignored);
-    tap_update_ns = tap_edge_ns;
   endtask
 
   task automatic set_mode(input logic [1:0] value, output logic [1:0] previous);
     logic [63:0] captured;
     tap_ir(IR_MODE);
+    mode_pending = value;
+    mode_write_due = 1;
     tap_dr(2, {62'd0, value}, captured);
     previous = captured[1:0];
-    mode_value = value;
-    mode_changed = cycle;
+    if (mode_write_due) begin
+      fail("MODE write: the bench saw no falling tck edge in Update-DR");
+    end
   endtask
 
   task automatic write_mode(input logic [1:0] value);
@@ -748,6 +783,8 @@
   task automatic read_mode(output logic [1:0] value);
     logic [63:0] captured;
     tap_ir(IR_MODE);
+    mode_pending = mode_value;
+    mode_write_due = 1;
     tap_dr(2, {62'd0, mode_value}, captured);
     value = captured[1:0];
   endtask
@@ -1055,7 +1092,7 @@
     // test-logic-reset from tms alone
     write_mode(MODE_BIST);
     tap_ir(4'b1111);
-    tap_reset_tracked();
+    tap_reset();
     check_idcode("after five tms ones");
     check_mode(MODE_FUNC, "after five tms ones");
 
@@ -1071,6 +1108,10 @@
     check_idcode("after a second trst_n");
     check_mode(MODE_FUNC, "after a second trst_n");
     expect_status(17'd0, "after a second trst_n");
+
+    // tck stopped low in Update-DR and in Test-Logic-Reset
+    watchdog_cycles += 2 * case_cycles("config_copy") + 10000;
+    tap_stopped_cases("all");
     finish_run();
   endtask
 
@@ -1205,7 +1246,7 @@
       tap_dr(1, 64'd1, captured);
       begin
         wait (tap_state == CAPTURE_DR);
-        update_ns = capture_dr_ns + 4 * tck_period;
+        update_ns = capture_dr_ns + 3.5 * tck_period;
         target_ns = update_ns + offset * clk_period;
         if (target_ns > $realtime) begin
           #(target_ns - $realtime);
--- a/tb/review_tests.svh
+++ b/tb/review_tests.svh
@@ -81,24 +81,6 @@
     end
   endfunction
 
-  // five tms ones; the mode register clears on the edge after the controller
-  // enters test-logic-reset. The state is read 1 ns after the edge, because the
-  // bench's controller model moves on that same edge.
-  task automatic tap_reset_tracked();
-    logic ignored;
-    bit   in_reset_state;
-    repeat (5) begin
-      #1;
-      in_reset_state = (tap_state == TLR);
-      tap_step(1, 0, ignored);
-      if (in_reset_state && mode_value != MODE_FUNC) begin
-        mode_value = MODE_FUNC;
-        mode_changed = cycle;
-      end
-    end
-    tap_step(0, 0, ignored);
-  endtask
-
   // beats of one dataset of a case, from the beat after the dataset before it
   task automatic play_dataset(string name, int index, bit with_result);
     test_case tc;
@@ -223,7 +205,7 @@
       if (exit_kind == "bist") begin
         write_mode(MODE_FUNC);
       end else begin
-        tap_reset_tracked();
+        tap_reset();
         if (mode_value != MODE_FUNC) begin
           fail("five tms ones did not reach test-logic-reset");
         end
@@ -261,6 +243,152 @@
     finish_run();
   endtask
 
+  // tck stopped low
+  // IEEE 1149.1 lets tck stop low indefinitely. The TAP acts on the falling
+  // edge in Update-DR and in Test-Logic-Reset, so a tester that stops tck there
+  // has already changed the mode.
+  task automatic tck_stop_low();
+    tck_hold_low = 1;
+    @(negedge tck);
+  endtask
+
+  // a MODE write into bist whose update comes with tck stopped in Update-DR
+  task automatic mode_write_tck_stopped();
+    logic ignored;
+    int   edges;
+
+    tap_ir(IR_MODE);
+    tap_step(1, 0, ignored);  // Select-DR-Scan
+    tap_step(0, 0, ignored);  // Capture-DR
+    tap_step(0, 0, ignored);  // Shift-DR
+    tap_step(0, 0, ignored);  // Shift-DR, shifts 0
+    tap_step(1, 1, ignored);  // Exit1-DR, shifts 1: DR 10
+    mode_pending = MODE_BIST;
+    mode_write_due = 1;
+    tap_step(1, 0, ignored);  // Update-DR
+    tck_stop_low();
+    tms = 0;
+    note("tck stopped low in Update-DR after a MODE write of 10");
+    edges = 0;
+    repeat (100) begin
+      @(posedge clk);
+      #1;
+      edges++;
+      if (edges >= 3 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
+        fail($sformatf("tck stopped low in Update-DR after MODE 10: clk edge %0d after the falling edge, in_ready %b, out_valid %b, both expected 0 from the third", edges, in_ready, out_valid));
+      end
+    end
+    tck_hold_low = 0;
+    check_mode(MODE_BIST, "written with tck stopped in Update-DR");
+    write_mode(MODE_FUNC);
+    wait_cycles(20);
+  endtask
+
+  // Test-Logic-Reset by five tms ones from a state that needs all five, with
+  // tck stopped low after the fifth falling edge: the mode is func, the core
+  // gets its exit reset, and with search set a dataset is taken and searched
+  // while tck rests
+  task automatic reset_tck_stopped(input logic [1:0] mode, input tap_state_t from, input bit search);
+    logic ignored;
+    int   waited;
+    int   resets_before;
+    string what;
+
+    what = $sformatf("Test-Logic-Reset from %s with MODE %02b and tck stopped", from.name(), mode);
+    if (mode_value != MODE_FUNC) begin
+      fail($sformatf("%s: the run starts in mode %02b, not func", what, mode_value));
+    end
+    resets_before = mode_resets;
+    write_mode(mode);
+    wait_cycles(20);
+    if (from == SHIFT_IR) begin
+      tap_step(1, 0, ignored);  // Select-DR-Scan
+      tap_step(1, 0, ignored);  // Select-IR-Scan
+      tap_step(0, 0, ignored);  // Capture-IR
+      tap_step(0, 0, ignored);  // Shift-IR
+    end else begin
+      tap_ir(IR_IDCODE);
+      tap_step(1, 0, ignored);  // Select-DR-Scan
+      tap_step(0, 0, ignored);  // Capture-DR
+      if (from != CAPTURE_DR) begin
+        tap_step(0, 0, ignored);  // Shift-DR
+      end
+      if (from == PAUSE_DR) begin
+        tap_step(1, 0, ignored);  // Exit1-DR
+        tap_step(0, 0, ignored);  // Pause-DR
+      end
+    end
+    #1;
+    if (tap_state != from) begin
+      fail($sformatf("%s: the bench reached %s", what, tap_state.name()));
+    end
+    repeat (5) begin
+      tap_step(1, 0, ignored);
+    end
+    tck_stop_low();
+    if (tap_state != TLR) begin
+      fail($sformatf("%s: five tms ones reached %s", what, tap_state.name()));
+    end
+    note(what);
+
+    // in_ready must rise once the exit reset is over, in the model's cycle
+    waited = 0;
+    while (!ports_live() || in_ready !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 40) begin
+        fail($sformatf("%s: in_ready %b %0d clk cycles after the fifth falling edge", what, in_ready, waited));
+      end
+    end
+    if (mode_resets != resets_before + 1) begin
+      fail($sformatf("%s: %0d core resets seen, 1 expected", what, mode_resets - resets_before));
+    end
+    if (search) begin
+      play_dataset("config_copy", 2, 1);
+      wait_idle(case_cycles("config_copy"), what);
+      if (results_taken != 1) begin
+        fail($sformatf("%s: %0d results, 1 expected", what, results_taken));
+      end
+    end
+    tck_hold_low = 0;
+    tap_step(0, 0, ignored);  // Run-Test/Idle
+    check_idcode($sformatf("after %s", what));
+    check_mode(MODE_FUNC, $sformatf("after %s", what));
+  endtask
+
+  // The MODE write, then Test-Logic-Reset from each state that needs all five
+  // tms ones, in bist and in test_mode. A dataset is searched after the first
+  // exit from each mode, and the others are judged by the exit reset alone.
+  // "update" runs the MODE write alone, "reset" the Test-Logic-Reset runs alone.
+  task automatic tap_stopped_cases(input string which);
+    if (in_ready !== 1'b1) begin
+      fail("in_ready low before the runs with tck stopped");
+    end
+    if (which != "reset") begin
+      mode_write_tck_stopped();
+    end
+    if (which != "update") begin
+      reset_tck_stopped(MODE_BIST, SHIFT_DR, 1);
+      reset_tck_stopped(MODE_TEST, SHIFT_DR, 1);
+      reset_tck_stopped(MODE_BIST, PAUSE_DR, 0);
+      reset_tck_stopped(MODE_TEST, CAPTURE_DR, 0);
+      reset_tck_stopped(MODE_BIST, SHIFT_IR, 0);
+    end
+  endtask
+
+  // the runs with tck stopped alone, +case=update or +case=reset for a part
+  task automatic test_tap_stopped();
+    string which;
+    if (!$value$plusargs("case=%s", which)) begin
+      which = "all";
+    end
+    watchdog_cycles = 2 * case_cycles("config_copy") + 10000;
+    power_up();
+    wait_cycles(4);
+    tap_stopped_cases(which);
+    finish_run();
+  endtask
+
 `ifdef INTERNAL_PROBES
   `define PROBE_BANK(n) dut.u_engine.u_banks.u_bank``n
   `define PROBE_STORE(n) dut.u_store.u_store``n
@@ -466,6 +594,7 @@
     case (name)
       "config_copy": test_config_copy();
       "mode_exit":   test_mode_exit();
+      "tap_stopped": test_tap_stopped();
 `ifdef INTERNAL_PROBES
       "observe":           test_observe();
       "bist_short_read":   test_bist_short(0);

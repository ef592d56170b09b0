Release 1.1: memory BIST compares every read that the controller schedules for a macro, from a register of
its own, and drives the inverse of the expected data on reads, so a macro, an enable register or an enable
net that never answers, or a write enable stuck at 1, fails the run.
--- a/rtl/bist_collar.sv
+++ b/rtl/bist_collar.sv
@@ -25,6 +25,7 @@
   logic              in_range;
   logic              clear;
   logic              fail_all;
+  logic              read_due;
   logic              read_sampled;
   logic              expected;
   logic [GROUPS-1:0] mismatch;
@@ -54,6 +55,18 @@
     end
   end
 
+  // Every read that the controller schedules for this macro is compared, taken
+  // from the operation and not from the macro's own enables, so a macro, an
+  // enable register or an enable net that never answers leaves a stale output
+  // and fails.
+  always_ff @(posedge clk or negedge bist_rst_n) begin
+    if (!bist_rst_n) begin
+      read_due <= 1'b0;
+    end else begin
+      read_due <= bist_op[BIST_REN] && bist_op[BIST_MEN] && in_range;
+    end
+  end
+
   // compare in the cycle after the macro samples a read. odd bits carry the
   // inverted background, so a short between neighbouring bits reads wrong
   always_ff @(posedge clk or negedge bist_rst_n) begin
@@ -63,7 +76,7 @@
       mismatch <= '0;
       compare <= 1'b0;
     end else begin
-      read_sampled <= bist_men && bist_ren;
+      read_sampled <= read_due;
       expected <= bist_data;
       // a read while the macro is off its bist port counts as a mismatch, so a
       // run that never reached the port cannot pass, and the unknown output of
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -19,6 +19,7 @@
   logic       bist_ren;
   logic [7:0] bist_addr;
   logic       bist_data;
+  logic       bist_din;
   logic       macro_men;
   logic       macro_bist_men;
 
@@ -36,6 +37,10 @@
   assign macro_men = men & port_control[MACRO_FUNC_ALLOW];
   assign macro_bist_men = bist_men & port_control[MACRO_BIST_ALLOW];
 
+  // Reads drive the inverse of the expected data, so a write enable stuck at 1
+  // turns a read into a write-through of wrong data, which then mismatches.
+  assign bist_din = bist_data ^ bist_ren;
+
   // observation of the functional pins
   // the macro is disabled in test mode and nothing else reads these nets, so a
   // scan flop captures their parity to make their faults visible on the chains
@@ -82,7 +87,7 @@
     .A_BIST_WEN (bist_wen),
     .A_BIST_REN (bist_ren),
     .A_BIST_ADDR(bist_addr),
-    .A_BIST_DIN ({16{!bist_data, bist_data}}),
+    .A_BIST_DIN ({16{!bist_din, bist_din}}),
     .A_BIST_BM  ({32{1'b1}})
   );
 
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -19,6 +19,7 @@
   logic       bist_ren;
   logic [8:0] bist_addr;
   logic       bist_data;
+  logic       bist_din;
   logic       macro_men;
   logic       macro_bist_men;
 
@@ -36,6 +37,10 @@
   assign macro_men = men & port_control[MACRO_FUNC_ALLOW];
   assign macro_bist_men = bist_men & port_control[MACRO_BIST_ALLOW];
 
+  // Reads drive the inverse of the expected data, so a write enable stuck at 1
+  // turns a read into a write-through of wrong data, which then mismatches.
+  assign bist_din = bist_data ^ bist_ren;
+
   // observation of the functional pins
   // the macro is disabled in test mode and nothing else reads these nets, so a
   // scan flop captures their parity to make their faults visible on the chains
@@ -82,7 +87,7 @@
     .A_BIST_WEN (bist_wen),
     .A_BIST_REN (bist_ren),
     .A_BIST_ADDR(bist_addr),
-    .A_BIST_DIN ({32{!bist_data, bist_data}}),
+    .A_BIST_DIN ({32{!bist_din, bist_din}}),
     .A_BIST_BM  ({64{1'b1}})
   );
 

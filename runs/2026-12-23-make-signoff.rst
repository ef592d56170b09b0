Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` was run once in a fresh clone of
``0576c5e`` with an empty build folder. It synthesized the frozen RTL
(``a169319``), laid it out to GDS with the ECO stage, ran the whole sign-off
command and, beside it, the project's own checks. The run took 4,679 s (78
minutes): synthesis 1 minute, layout to GDS 19 minutes at four threads, and
the sign-off command 57 minutes at ten jobs. The routed DEF is the same, byte
for byte, as the one of the earlier whole run, and every recorded figure in
``signoff.csv`` came out unchanged. Verdict::

    PASS  faults       2 of 2 items passed, 438 s
    OPEN  mutants      1 of 2 items passed, 2982 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    SIGNOFF OPEN pandeirox_mbd (not signed off): 29 passed; open: mutants;
          not applicable: frozen, rebuilt, levels, record

.. table:: Checks
   :widths: 18 12 70

   ============== ======== ======================================================
   Check          Verdict  Figure or first failing item
   ============== ======== ======================================================
   lock           pass     2 of 2 locked files, the outline goal among them
   bench          pass     16 of 16; search 14,533 cycles, BIST 5,181
   coverage       pass     lines 99.5%, branches 98.6%
   mutants        open     25 of 30 (83%), control 17 of 20 (85%)
   faults         pass     2 of 2, the rewritten power-up fault among them
   gatesim        pass     24 of 24
   equiv, rtl     pass     6 of 6 and 7 of 7
   crossings      pass     17 of 17, 2,817 crossings
   placement      pass     die 4,737.60 x 1,202.04 um (5,694,785 um2), 109,691
                           cells placed
   routing, drc   pass     0 router markers, 0 DRC markers, 7.45 m of wire
   lvs, antenna   pass
   slack          pass     99 of 99: setup +0.122 ns (slow), hold +0.070 ns (fast)
   clocks         pass     clk latency 2.07 ns at slow, tck 0.78 ns
   power, ir      pass     160.3 mW (62.6 mW in the macros); VDD 0.55%, VSS 0.43%
   goals          pass     4 of 4, die area and search cycles times lanes
   ============== ======== ======================================================

.. table:: Own checks (``build/ownchecks/summary.txt``)
   :widths: 25 75

   ====================== ======================================================
   Check                  Result
   ====================== ======================================================
   check-floorplan        pass, 56.4% at first placement (1.540 mm2 of cells)
   check-chains           pass, 16 chains of 669 to 670 flops (0.15%)
   scanshift              pass, 798 shift cycles each way, 2,631 flops changed
                          in capture, 0 unknown bits
   fourstate              pass, no control output unknown after reset
   check-hold-buffers     pass, 2,055 cells, 1.11% of cell area
   layout-equivalence     pass, the final netlist equals the RTL
   scan-shift-power       pass, 22.3 mW = 0.139 of the column pass, so the
                          drop at 1.25 times the heavier load is 0.68% (VDD)
                          and 0.54% (VSS)
   ====================== ======================================================

The open item is the mutant score, one mutant short of the bar. The five
survivors change no port under the interface specification
(``2026-12-23-mutants.rst``), so it stays in ``signoff/pending``, the only
row there. The control draw moved one mutant: survivor 97 was set aside and
111 took its place. Mutant 111 holds a store collar's ``bist_men`` at 0, and
BIST then passes without reading that macro, because the collar compares
only the reads that its own enable register issued. That is a weakness of
the BIST design, listed in the integration notes. No design change was made
for it after the freeze.

A trial of CI ran beside this run and was stopped by the kernel's memory
limit in its clock tree stage (19.6 GB), at 45.8 GB in use on the machine.
The trial's processes had been given the higher OOM score, so the sign-off
run went on.

Worst paths
-----------

The five worst setup paths at the slow corner and the five worst hold paths
at the fast corner of each mode, from the sign-off command's reports. The
func, capture, bist and tap modes share their worst setup paths, because
``clk`` runs at 8 ns in each, and every mode shares its worst hold paths.

.. table:: Setup, slow corner (ns)
   :widths: 12 32 32 8 16

   ========================= ===================================== ======================================= ======= ==============================
   Mode                      Start                                 End                                     Slack   Limited by
   ========================= ===================================== ======================================= ======= ==============================
   func, capture, bist, tap  ``u_loader.select_channel[3][0]``     ``u_loader.load_data[124]``             +0.122  logic depth and wire
   func, capture, bist, tap  ``u_loader.select_used[7]``           ``u_loader.load_data[251]``             +0.162  logic depth and wire
   func, capture, bist, tap  ``u_loader.select_channel[3][0]``     ``u_loader.load_data[123]``             +0.163  logic depth and wire
   func, capture, bist, tap  ``u_loader.select_used[7]``           ``u_loader.load_data[244]``             +0.163  logic depth and wire
   func, capture, bist, tap  ``u_loader.select_channel[3][0]``     ``u_loader.load_data[120]``             +0.167  logic depth and wire
   shift                     ``tms``                               ``u_tap.state[0]``                      +0.755  port budget
   shift                     ``tms``                               ``u_tap.state[1]``                      +0.913  port budget
   shift                     ``tms``                               ``u_tap.state[3]``                      +0.918  port budget
   shift                     ``tdi``                               ``u_tap.dr_shift[0]``                   +0.934  port budget
   shift                     ``tdi``                               ``u_tap.dr_shift[31]``                  +0.953  port budget
   ========================= ===================================== ======================================= ======= ==============================

.. table:: Hold, fast corner (ns), every mode
   :widths: 40 40 8 12

   =========================================== =========================================== ====== ==========
   Start                                       End                                         Slack  Limited by
   =========================================== =========================================== ====== ==========
   ``u_tap.g_fail_sync[0].u_fail_sync.stage1`` ``u_tap.g_fail_sync[0].u_fail_sync.stage2`` +0.070 clock skew
   ``u_tap.g_fail_sync[1].u_fail_sync.stage1`` ``u_tap.g_fail_sync[1].u_fail_sync.stage2`` +0.070 clock skew
   ``u_tap.g_fail_sync[4].u_fail_sync.stage1`` ``u_tap.g_fail_sync[4].u_fail_sync.stage2`` +0.070 clock skew
   ``u_test_control.u_core_reset_sync.hold1``  ``u_test_control.u_core_reset_sync.hold2``  +0.072 clock skew
   ``u_test_control.u_core_reset_sync.stage1`` ``u_test_control.u_core_reset_sync.stage2`` +0.074 clock skew
   =========================================== =========================================== ====== ==========

The loader paths select a channel's word for the grid. The worst one starts
at a scan flop on the west branch of the clock spine, whose clock-to-output is
1.05 ns into its load. The select net then crosses to the loader's output
registers on the east branch through four ``sg13g2_buf_1`` repeaters in
series, 2.7 ns of the path, and ends in an AND-OR tree and a 0.58 ns setup
time of the scan flop. The launch clock arrives at 2.14 ns and the capture
clock at 1.97 ns, behind the loader's output clock gate, so clock latency
costs another 0.17 ns. The crossbars are not among the worst paths: the read
crossing had 1.7 ns to spare at placement.

The shift paths are the TAP inputs, launched by the upstream TAP on the
falling edge of ``tck`` with 18 ns of the 20 ns half period used outside the
block. The 0.7 ns from the pin to ``u_tap.state`` through a port buffer and
three gates leaves 0.76 ns. The hold paths are the second stages of the fail
and reset synchronizers, with no logic between the flops. Clock-to-output is
0.105 ns, the capture leaf is 37 ps later than the launch leaf, and the 50 ps
of hold uncertainty leaves 70 ps.

For a faster grade, the next 100 ps of setup would come first from the
loader's select nets. Sizing the four ``buf_1`` repeaters up, or placing the
select registers beside the output registers, recovers about 1 ns on these
paths alone by estimate (not tried) and needs no RTL change. The next paths behind them are within
50 ps, so the 100 ps then comes from the same two measures over the
loader's whole select tree, and beyond that from useful skew on the loader's
output clock gate. The TAP inputs are held by the 18 ns budget of the
specification, not by the layout.

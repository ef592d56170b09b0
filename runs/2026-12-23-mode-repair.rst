Repair in every mode
====================

The first whole sign-off run failed capture and tap timing, shift-mode
capacitance and the port buffers, and the routed block held 2.49% of its cell
area in hold cells. The flow had repaired with the func constraints alone, so
paths that only the test modes time were never seen, and it repaired hold with
a 0.1 ns margin everywhere.

Since then the flow reads all five modes after the clock tree, each with its
own slow and fast scene, and repairs design rules and setup in every one of
them, at the tree, on global routes and on extracted wires. Hold is repaired
on extracted wires with 0.03 ns of margin, and 0.1 ns only at the SRAM clock
pins, where the macros' data inputs need it. Ports are buffered, and the
inputs under case analysis, which the port buffering skips, get their buffer
by insertion.

A trial layout of the earlier netlist showed the flow part of the fix:

.. table:: Trial on the earlier netlist (slow corner unless noted)
   :widths: 34 22 22 22

   ============================ ============ ============ ============
   Item                         First run    Trial 1      Trial 2
   ============================ ============ ============ ============
   capture setup                -1.31 ns     +0.015 ns    +0.012 ns
   tap setup                    -6.37 ns     -1.34 ns     -1.36 ns
   tap recovery                 -1.37 ns     -0.125 ns    -0.124 ns
   shift capacitance            3 pins       0            not rerun
   unbuffered ports             48           0            not rerun
   hold cells                   2.49%        1.98%        1.78%
   fast-corner hold, worst      +0.077 ns    +0.068 ns    +0.068 ns
   ============================ ============ ============ ============

The tap path that remained started at the ``test_mode`` synchronizer at the
west end, whose clock arrived 2.39 ns late, and crossed the whole block through
about 30 repair buffers to the enable gating of all 16 macros, the bypass
selects and the read gates::

    Startpoint: u_test_control.u_test_mode_sync.stage2
    Endpoint:   u_engine.u_banks.u_bank7.u_macro (A_BIST_MEN)
    10.2631   data arrival time
     8.9079   data required time
    -1.3552   slack (VIOLATED)

No placement of one flop serves both ends of a 4.7 mm block, so the RTL gained
a register stage (``8a7b6a3``): a local copy of ``test_mode`` beside each bank
and store half, and a port control register beside each macro, all kept off
the chains. On the layout of ``f7cabdf`` the whole sign-off run then passed
``slack`` in all five modes at every corner (99 of 99 items) and
``electrical`` (46 of 46), and the hold cells came to 1.68% of cell area
(``make check-hold-buffers``: 3,153 cells, 0.28% of them at macro inputs).

Repairing every mode costs run time: the tree and routing stages took 10 and
13 minutes, against 9 and 3 before. The capture mode's port budgets are cut in
the repair session only, because with every mode loaded they counted from a
read-data register that has no clock in capture; those paths are the func
paths and are repaired there. Sign-off reads each mode alone and is not
affected.

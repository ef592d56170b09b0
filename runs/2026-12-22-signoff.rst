First whole sign-off run
========================

The sign-off command ran once over the routed block of
``runs/2026-12-22-first-route.rst`` (``signoff run -j 8
signoff/pandeirox_mbd.toml``, 47 minutes). The layout and netlists were built
from the RTL at ``9194e2b``. Verdict: SIGNOFF FAIL, with 25 checks passed
and mutants, gatesim, rtl, slack, electrical and record failed.

.. table:: Checks
   :widths: 18 12 70

   ============ ======== ======================================================
   Check        Verdict  Figure or first failing item
   ============ ======== ======================================================
   bench        pass     15 of 15; search 14,533 cycles, BIST 5,181
   coverage     pass     lines 99.3%, branches 98.4%
   mutants      fail     25 of 30 (83.3%); the draw had changed with the RTL
   gatesim      fail     every run at cycle 0 from random starts: the bench
                         judged the ports before the reset had acted
   size         pass     85,295 synthesized cells, 81,165 logic cells
   equiv        pass     6 of 6
   rtl          fail     32 registers and 24 macro inputs of the bank request
                         logic (``u_engine.u_banks``) differ from the RTL
   structure    pass     18 lockup latches, listed
   crossings    pass     17 of 17, 2,774 crossings
   placement    pass     utilization 57.8%
   macros, grid pass
   routing      pass     0 router markers, 7.44 m of wire
   antenna      pass
   power        pass     161.7 mW over the column pass (62.6 mW in the macros)
   ir           pass     VDD 0.58% (6.9 mV), VSS 0.44% (5.3 mV), limit 1.6%
   drc, lvs     pass     0 markers; every pin on its net
   corners      pass
   parasitics   pass
   slack        fail     func, shift and bist met at every corner; capture
                         -1.31 ns and tap -6.37 ns at the slow corner
   clocks       pass     latency 2.26 ns, port skew 0.14 ns, slew 55 ps
   electrical   fail     3 pins over 300 fF in shift; 48 ports without a buffer
   sdc          pass     48 of 48
   constrained  pass     131,020 endpoints
   exceptions   pass     21 exceptions, every one with its reason
   goals        pass     search cycles times lanes 58,132 of 65,536
   faults       pass     both deliberate faults caught
   record       error    ``runs/signoff.csv`` not yet written
   ============ ======== ======================================================

In ``func`` the worst setup slack is +0.024 ns at the slow corner
(``in_data[20]`` to a clock-gate enable of the pending configuration set) and
the worst hold slack +0.077 ns at the fast corner, into a bank's ``A_DIN``.
Shift holds by +0.042 ns at the fast corner from ``scan_in[0]``.

Causes and what followed:

- gatesim: a netlist starts in any state and a reset held low from time zero
  acts only at the first clock edge, so the bench's in-reset check now starts
  at the second cycle (``7a44cf5``). A gate-simulation rerun
  (``signoff run --only gatesim``) then passed 22 of 22, both netlists from
  three random starts and from all ones, ``test=bist`` included.
- mutants: the draw had moved to a new survivor, a BIST port that never
  switched and still read as a pass. The collars now count such a read as a
  mismatch (``480b2c9``); the rerun caught 26 of 30 and 16 of 20.
- capture: the test-mode bypass path from a bank's write register through the
  read crossbar (41 endpoints, -1.31 ns) is timed only in capture, so placement
  and repair, which run in ``func``, never saw it.
- tap: ``test_mode`` is free, so its synchronizer drives every bypass
  multiplexer select and the reset bypass through an unrepaired net (426
  setup and 123 recovery endpoints, -6.37 and -1.37 ns).
- electrical: the shift-mode loads and the port buffers were not repaired by
  the flow, which repairs in ``func`` only.
- rtl: synthesis restructured the bank request registers. The equivalence
  proof of the synthesized netlist against the RTL passed, so these registers
  go under ``[[retimed]]`` next; that has not been run yet.

The IR target of the specification is 2% per rail at 1.25 times the heavier
of the column pass and scan shift at 50% toggle. ``make scan-shift-power``
estimates scan shift at 22.7 mW (41.7 mW with every logic cell toggling),
against the 161.7 mW of the column pass, so the column pass is the heavier
load, and 1.25 times its drop is 0.72% on VDD. The drop figures rest on the
SRAMs' Liberty power and are estimates.

Whole sign-off run at the RTL freeze
====================================

The RTL is frozen at ``a169319``. Its layout (``make gds``, about 30 minutes
at four threads) went through one whole sign-off run with the figures
recorded (``signoff run -j 12 --record signoff/pandeirox_mbd.toml``, 52
minutes). Verdict: SIGNOFF FAIL, with 28 checks passed, ``mutants`` open on its
pending row and ``faults`` in error::

    ERROR faults       1 of 2 items passed
          error unreset_ready: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL pandeirox_mbd (not signed off): 28 passed; failed: faults;
          open: mutants; not applicable: frozen, rebuilt, levels, record

.. table:: Checks
   :widths: 18 12 70

   ============ ======== ======================================================
   Check        Verdict  Figure or first failing item
   ============ ======== ======================================================
   bench        pass     16 of 16; search 14,533 cycles, BIST 5,181
   coverage     pass     lines 99.5%, branches 98.6%
   mutants      open     24 of 30 (80%), control 17 of 20 (85%)
   gatesim      pass     24 of 24, both netlists from three random starts and
                         from all ones
   size         pass     85,162 synthesized cells, 81,685 logic cells
   equiv, rtl   pass     the final netlist equals the synthesized one and the RTL
   structure    pass     13 lockup latches, listed
   crossings    pass     17 of 17, 2,817 crossings
   placement    pass     utilization 57.7%
   macros, grid pass
   routing      pass     0 router markers, 0 opens, 7.45 m of wire
   antenna      pass
   power        pass     160.3 mW over the column pass (62.6 mW in the macros)
   ir           pass     VDD 0.55% (6.6 mV), VSS 0.43% (5.2 mV), limit 1.6%
   drc, lvs     pass     0 markers; every pin on its net
   slack        pass     99 of 99: all five modes at every corner, worst setup
                         +0.122 ns (slow), worst hold +0.070 ns (fast)
   clocks       pass     latency 2.07 ns, port skew 0.12 ns, slew 67 ps
   electrical   pass     46 of 46
   sdc          pass     48 of 48
   constrained  pass     139,975 endpoints
   exceptions   pass     21 exceptions, every one with its reason
   goals        pass     search cycles times lanes 58,132 of 65,536
   faults       error    the power-up fault's patch no longer applied to the
                         packet parser
   record       n/a      21 figures written to ``runs/signoff.csv``
   ============ ======== ======================================================

The fault patch named a line of the packet parser that the framing change had
moved. It was rewritten against the frozen RTL and applies again; ``make
fourstate-fault`` then rejects the patched design as before. The faults check
was then rerun on its own (``signoff run --only faults``): 2 of 2 items pass.
A whole run with the new patch has not been made.

The mutant draw is the same as on ``8a7b6a3``. Two survivors hold a macro's
port allow bit at 1. No port shows that, because the core is held in reset
through BIST and the RTL has no chains, so the white-box ``observe`` run of
``make probes`` now checks the enables at the macro pins and fails on both.
The other four (the pass sequencer's stage table, the loader's big2 term, the
write crossbar's ``slot_valid`` reset and one rotator weight bit) want cases
aimed at them, which were not written.

Scan shift at 50% toggle is estimated at 0.139 times the column pass
(``make scan-shift-power``, 22.3 mW), so the column pass is the heavier load
and 1.25 times its drop is 0.68% on VDD against the 2% target. The own checks
on this layout pass: floorplan and density (56.4% at first placement), chains
(16 of 669 to 670 flops, 0.15%), shift simulation with no unknown bit, and
hold cells at 1.11% of cell area (2,055 cells).

The outline at the freeze is a core of 4,717.44 x 1,179.36 um in a die of
4,737.60 x 1,202.04 um, for 1.540 mm\ :sup:`2` of standard cells at first
placement (with scan flops) and 1.597 mm\ :sup:`2` of SRAM at 56%. Power and
IR drop rest on the SRAMs' Liberty views and are estimates.

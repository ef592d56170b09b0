First synthesis and the lane count
==================================

The full RTL was synthesized at both lane counts at 8 ns with the slow-corner
libraries (1.08 V, 125 C), the technology LEF for wire estimates, registers
kept as written and the instantiated clock gates held (``make synth`` and
``make synth-lanes2``).

.. table:: Cell counts
   :widths: 40 30 30

   ============================== ============ ============
   Figure                         LANES = 4    LANES = 2
   ============================== ============ ============
   cells                          84,930       63,427
   cells without buffers          81,142       60,334
   registers                      10,768       9,239
   clock gates                    61           61
   standard-cell area (mm2)       1.237        0.970
   macro area (mm2)               1.597        1.597
   ============================== ============ ============

Four lanes is nearer the planned 105,000 cells, so LANES is 4. The block
comes out about 19% under the planned size. The grid engine is 35,600 cells
at four lanes against roughly 60,000 in the plan, because one lane
synthesizes to about 7,000 cells rather than 12,000. Nothing was added to
reach the planned figure. Two lanes take off 25% of the cells, not a third.

The synthesizer's own layout estimate met 8 ns at both lane counts (+0.04 ns
and +0.01 ns). Timed with ideal clocks, wire loads by fan-out and no repair,
the four-lane netlist showed -1.40 ns from a lane's twiddle register into its
multiplier's partial products. The placed run repairs those paths
(``runs/2026-12-22-placement.rst``).

The four-lane netlist was proved equal to the RTL with scan held off
(``make equivalence``, 37 s), and the early sign-off on it gave SIGNOFF
PARTIAL with sdc 48 of 48, constrained 40 of 40 and exceptions 3 of 3.
These figures are from the RTL at commit ``e21b9eb``.

First placement of the full netlist
===================================

The four-lane netlist (84,930 cells after synthesis) was taken through
floorplan, power grid, scan flop swap and timing-driven placement at 8 ns
(``make place``, four threads), and checked with ``make check-floorplan`` and
``make early``. The run took about 36 s to placement.

The outline was sized from the measured cell area, 1.243 mm2 after synthesis
plus 0.155 mm2 for the scan twins, at 56% utilization counted as cells plus
macros over the core. The core is 4,717.44 by 1,179.36 um (4:1) and the die
4,737.60 by 1,202.04 um. The channel came out 451 um high rather than the
planned 500 um, because the cells are smaller than the planned 1.9 mm2.

.. table:: Figures
   :widths: 55 45

   =============================================== =====================
   Figure                                          Value
   =============================================== =====================
   utilization (cells plus macros over core)       56.1%
   worst setup slack, slow corner, ideal clocks    +0.06 ns
   total negative setup slack                      0
   worst hold slack, before the clock tree         -0.60 ns (not repaired)
   flops swapped to scan twins                     10,681 (87 kept plain)
   repair buffers and resized cells                1,224 and 246
   =============================================== =====================

.. table:: Density by band (design review R8)
   :widths: 40 30 30

   ============= ============ ===========
   Band          Height (um)  Density
   ============= ============ ===========
   store row     119          10.5%
   south band    145.8        39.0%
   bank row S    191          33.5%
   channel       451.3        53.3%
   bank row N    191          26.8%
   north band    80.8         2.3%
   ============= ============ ===========

The channel holds the lanes, crossbars and peak unit at 53% against the 81%
that the first plan would have given, so R8's fix holds at placement. The
north band is nearly empty and can give height to the channel at the outline
freeze.

.. table:: Worst setup paths at placement
   :widths: 70 30

   ================================================================== ========
   Path                                                               Slack
   ================================================================== ========
   ``in_data[3]`` to the ingress error counter (3.2 ns input budget)  +0.06 ns
   bank macro ``A_DOUT`` to a BIST collar mismatch flag               +0.07 ns
   bank macro ``A_DOUT`` to the bank read-data registers              +0.39 ns
   ``tdi`` to the TAP's first data register bit                       +0.76 ns
   ================================================================== ========

The bank read margin (+0.39 ns with ideal clocks) is near the plan's 0.37 ns
estimate, so the early macro clock of R11 is still needed once the tree is
built. The floorplan check passed all 23 items, and failed with four misses on
a scratch copy with bank 0 flipped and ``tdo`` moved to the east edge. The
early sign-off on the placed DEF gave SIGNOFF PARTIAL: lock, sdc (48 of 48),
constrained (40 of 40) and exceptions (3 of 3) passed in every mode, and
placement is not applicable on this kit. Global routing, the clock tree and
IR drop were not run here.

Density of the release 1.1 layout
=================================

No sign-off DRC run of the block has checked the kit's density rules: the
sign-off configuration runs the kit's deck without them, and the DRC-only run
of the extra rules (``2026-12-24-release-1.1c.rst``) noted that density was
not checked. ``make density`` now runs the kit's density rules alone on the
ECO layout's GDS (``build/eco1/pnr/final.gds``) at four threads, and counts
the markers of its report. On the work tree of ``c3cdd3b`` plus this change it
took 1,159 s, and a run of the same rules on the GDS of the clean checkout of
``ca9034e`` gave the same figures.

.. table:: Global densities of the block alone (``make density``)
   :widths: 20 20 30 30

   ========== ======== ============= ==========
   Layer      Density  Minimum       Maximum
   ========== ======== ============= ==========
   Activ      32.70%   35%           55%
   GatPoly    22.87%   15%           \-
   Metal1     27.24%   35%           60%
   Metal2     15.84%   35%           60%
   Metal3     22.11%   35%           60%
   Metal4     18.02%   35%           60%
   Metal5     16.43%   35%           60%
   TopMetal1  20.31%   25%           70%
   TopMetal2  0%       25%           70%
   ========== ======== ============= ==========

The run fails with 126 markers in 13 of its 20 rules: the global minimum of
Activ (AFil.g), of Metal1 to Metal5 (M1.j to M5.j) and of both top metals
(TM1.c, TM2.c), and the minimum of 25% for Metal1 to Metal5 in 800 um
windows (M1Fil.h 5, M2Fil.h 33, M3Fil.h 18, M4Fil.h 33, M5Fil.h 29). No
maximum is exceeded.

The cause is that the block carries no fill. Its rows hold the kit's filler
cells, but there are no fill shapes on any metal or on Activ, and TopMetal2 is
left free for the chip's wiring. The minimum densities are rules of the chip,
and the kit's fill is run on the chip as a whole, so the block is handed off
without fill and the chip's fill step must cover the block's area on every
layer. That fill adds wire capacitance that the block's sign-off does not
include, so the chip's timing of the block must be run with it in place. The
integration notes say so. Nothing in the layout was changed.

Runs
====

One row per run that reached a stage. Slack is at the slow corner
(1.08 V, 125 C) unless noted, area is standard-cell area. A dash means the
stage did not produce the figure.

.. table:: Runs
   :widths: 14 12 12 9 9 10 9 8 17

   ============ =========== ========== ======== ======== ========= ======== ====== ===============
   Run          Commit      Stage      WNS (ns) TNS (ns) Hold (ns) Overflow DRC    Area (mm2)
   ============ =========== ========== ======== ======== ========= ======== ====== ===============
   synthesis    ``e21b9eb`` synthesis  +0.04    0        \-        \-       \-     1.237 (84,930 cells)
   synthesis 2  ``e21b9eb`` synthesis  +0.01    0        \-        \-       \-     0.970 (LANES = 2)
   placement    ``3cdedf8`` placement  +0.06    0        -0.60     \-       \-     1.525
   ============ =========== ========== ======== ======== ========= ======== ====== ===============

Synthesis slack is the synthesizer's layout estimate. Placement slack uses
ideal clocks, and its hold figure is before any hold repair.

.. table:: Records
   :widths: 40 60

   ==================================== ============================================
   Record                               Decided
   ==================================== ============================================
   ``2026-12-22-synthesis-lanes.rst``   LANES = 4 from the first synthesis
   ``2026-12-22-bench-resets.rst``      the macro enable sequencer's reset
   ``2026-12-22-reset-bypass.rst``      reset bypass multiplexers as cells
   ``2026-12-22-mutants.rst``           bench additions for surviving mutants
   ``2026-12-22-placement.rst``         outline and bands of the first placement
   ==================================== ============================================

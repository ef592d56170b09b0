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
   chains       ``7fe5803`` placement  -0.25    -3.16    -0.60     \-       \-     1.526
   route        ``a0a9ec3`` final      +0.18    0        +0.08     0        0      1.619
   sign-off     ``a0a9ec3`` sign-off   +0.024   0        +0.077    \-       0      1.619 (func)
   trial 2      ``f7cabdf`` final      +0.13    0        +0.06     0        0      1.633
   synthesis 3  ``a169319`` synthesis  +0.01    0        \-        \-       \-     1.245 (85,178 cells)
   placement 3  ``a169319`` placement  -0.08    -0.13    -0.62     \-       \-     1.544
   route 3      ``a169319`` final      +0.29    0        +0.05     0        0      1.614
   make signoff ``0576c5e`` sign-off   +0.122   0        +0.070    0        0      1.614 (all modes)
   ECO 1.1      ``16c65d2`` final      +0.29    0        +0.05     0        0      1.618
   signoff 1.1  ``16c65d2`` sign-off   +0.151   0        +0.070    0        0      1.618 (all modes)
   ECO 1.1 b    ``8cc5135`` final      +0.29    0        +0.05     0        0      1.618
   signoff 1.1b ``8cc5135`` sign-off   +0.162   0        +0.070    0        0      1.618 (all modes)
   ECO 1.1 c    ``ca9034e`` final      +0.29    0        +0.05     0        0      1.618
   signoff 1.1c ``ca9034e`` sign-off   +0.165   0        +0.070    0        0      1.618 (all modes)
   ECO 1.2      ``21b7aad`` final      +0.29    0        +0.05     0        0      1.618
   signoff 1.2  ``763f14c`` sign-off   +0.165   0        +0.070    0        0      1.618 (all modes)
   ============ =========== ========== ======== ======== ========= ======== ====== ===============

Synthesis slack is the synthesizer's layout estimate. Placement slack uses
ideal clocks, and its hold figure is before any hold repair. Routed slack is
the flow's own, on its extraction, in ``func``; setup at the slow corner and
hold at the fast one. The route row's overflow is on real tracks. The
sign-off row is the sign-off command's own func figures on its extraction;
capture and tap fail there (``2026-12-22-signoff.rst``). From trial 2 on, the
flow repairs every mode, and the routed slack and hold are the worst over the
five modes. The whole sign-off run of ``a169319`` is in
``2026-12-23-signoff.rst``. The make signoff row is the sign-off command's own
worst figures over every mode and corner, from a clean checkout of
``0576c5e`` (RTL ``a169319``), recorded in ``signoff.csv``. The ECO 1.1 row is
the ECO stages' own figures on their extraction, worst over every mode, and
the signoff 1.1 row the sign-off command's worst figures over every mode and
corner from ``make signoff`` in a clean checkout of ``16c65d2``, recorded in
``signoff.csv`` under ``pandeirox_mbd_eco1``. The rows ECO 1.1 b and signoff
1.1b are the same for the ECO layout of ``8cc5135``, whose new flops sit
beside their collars, from ``make signoff`` in a clean checkout; its figures
replace those of ``16c65d2`` in ``signoff.csv``. The rows ECO 1.1 c and
signoff 1.1c are the same for the ECO layout of ``ca9034e``, whose patched
synthesis builds its operators as the 1.0 synthesis did; its figures replace
those of ``8cc5135`` in ``signoff.csv``. The rows ECO 1.2 and signoff 1.2 are
the same for the release 1.2 ECO on the 1.1 layout, from ``make signoff`` in
a clean checkout, recorded in ``signoff.csv`` under ``pandeirox_mbd_eco2``
(``2026-12-25-release-1.2.rst``).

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
   ``2026-12-22-first-route.rst``       legal placement before stitching, trimmed
                                        supply pins, distinct clock buffer names
   ``2026-12-22-signoff.rst``           bench reset check, BIST read off the port,
                                        the open items of the first whole run
   ``2026-12-23-rtl-compare.rst``       bank request registers as packed vectors
   ``2026-12-23-review-cases.rst``      fixes and tests for review items R14 to R19
   ``2026-12-23-mode-repair.rst``       repair in every mode, local test-mode
                                        registers, hold margin
   ``2026-12-23-signoff.rst``           RTL freeze at ``a169319``, the whole run
   ``2026-12-23-mutants.rst``           a case for the loader's scale term, and why
                                        the other survivors reach no port
   ``2026-12-23-placement-units.rst``   units at the row ends, crossbar wires as
                                        placed, lane regions not taken
   ``2026-12-23-make-signoff.rst``      whole sign-off from a clean checkout, worst
                                        paths of every mode
   ``2026-12-23-handoff.rst``           hand-off views against the block
   ``2026-12-23-release.rst``           release 1.0, CI time, the kit's extra
                                        DRC rules
   ``2026-12-23-eco1.rst``              the BIST ECO: review, patch, cone copy,
                                        locked repairs, mutants, mutant 23 proof
   ``2026-12-23-release-1.1.rst``       release 1.1: make signoff, release run,
                                        hand-off, CI time, extra DRC rules
   ``2026-12-24-release-1.1.rst``       new flops placed beside their collars;
                                        release 1.1 runs again on that layout
   ``2026-12-24-release-1.1c.rst``      the patched synthesis follows 1.0's
                                        operator choices, equiv passes; release
                                        1.1 runs again on that layout
   ``2026-12-24-mutants-retry.rst``     the mutant check alone again,
                                        eighteen times, same full draw
                                        and verdicts, control mutant 97
                                        six times a survivor,
                                        tool row stands; the same draw
                                        and verdicts on release 1.2
   ``2026-12-24-density.rst``           the kit's density rules on the 1.1
                                        GDS: fails without fill, left to the
                                        chip
   ``2026-12-25-release-1.2.rst``       the TAP updates on the falling edge of
                                        ``tck``: patch, retyped registers, ECO
                                        on the 1.1 layout, release 1.2 runs
   ==================================== ============================================

Release 1.0
===========

Release 1.0 is the routed block of the RTL frozen at ``a169319``. It was
built in a fresh clone with an empty build folder. ``make signoff`` ran at
``0576c5e`` (``2026-12-23-make-signoff.rst``), then the release run on the
same layout (``make release``, that is ``signoff run --release``). The clone
was then brought to ``b4734b8``, whose changes touch no layout stage, and
``make handoff`` wrote the views from the signed-off database
(``2026-12-23-handoff.rst``). The block is not signed off, because the mutant
check misses its bar by one mutant.

.. table:: Release runs
   :widths: 28 14 12 46

   ========================== =========== ======== ==================================
   Run                        Commit      Time     Verdict
   ========================== =========== ======== ==================================
   ``make signoff``           ``0576c5e`` 4,679 s  SIGNOFF OPEN, 29 passed, open:
                                                   mutants; own checks 7 of 7 pass
   ``make release``           ``0576c5e`` 2,875 s  SIGNOFF FAIL, 30 passed, failed:
                                                   mutants
   ``make handoff``,          ``b4734b8`` 156 s    every view written, every check
   ``make handoff-check``                          passes
   ========================== =========== ======== ==================================

The release run fails on the same mutant score that the pending row holds in
an ordinary run, because a release admits no open item::

    FAIL  mutants      1 of 2 items passed, 2247 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  faults       2 of 2 items passed, 411 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL pandeirox_mbd (not signed off): 30 passed; failed: mutants;
          not applicable: frozen, rebuilt, levels

The record check compared every figure of ``signoff.csv`` with the release
run's own, and all 23 agree. The five surviving mutants change no port under
the interface specification (``2026-12-23-mutants.rst``), so the release goes
on from this routed database, which is the best one, and the README says that
it is not signed off.

CI time
-------

The last landing's CI ran its targets one after another and took 6,523 s.
``make check`` now runs two sides at once: the layout chain (synthesis,
placement with its early sign-off, floorplan, chain and shift checks, the
clock tree, routing, the routed layout's sign-off checks, the proof of the
final netlist and the hold-buffer share) and, beside it, the checks that need
only the sources (mutants, coverage, bench, model, four-state and probe runs).
Each side has two job slots, so the layout chain never waits for the bench. A
trial in a fresh clone of ``b4734b8`` with an empty home folder passed in
3,658 s (61 minutes). No check was dropped.

.. table:: CI trial of ``b4734b8``, layout side
   :widths: 50 20

   ============================================== ==========
   Step                                           Minutes
   ============================================== ==========
   synthesis                                      1
   layout to GDS, four threads                    16
   sign-off's layout checks, four jobs            28
   proof of the final netlist                     15
   ============================================== ==========

The source side (bench, mutants, coverage, model, four-state and probe runs)
ended well inside the layout side. The proof then ran after the layout
checks, so it was moved beside them. The layout checks and the proof on the
same layout took 1,961 s (33 minutes, the proof ending after 14) on this machine's layout, against 43 minutes one after the other together, which brings the CI time to about
51 minutes, still above the 30 minutes aimed at. The rest is the
layout flow and the sign-off command's own checks, which are not cut.

A first trial that let the chain wait for free slots of one shared pool (make
-j 3) started synthesis only after the bench, mutant and coverage runs, and
was stopped. A second ran beside the whole sign-off run and was stopped by
the memory limit in its clock tree stage (19.6 GB, 45.8 GB in use), so CI and
a whole sign-off run must not share this machine.

The kit's extra DRC rules
-------------------------

``make extra-drc`` runs the kit's extra rule deck on the final GDS, on one
core. It was started on the GDS of the signed-off layout (the same DEF) at
08:14 and again at 10:16 under a terminal, so that each rule's count is
logged as it ends. Neither run finished before the session ended: the first
had run 4 hours 35 minutes and the second 2 hours 30 minutes on one core
each, and the second had logged no rule's count. The deck derives its layers
for its first 1,800 lines before the first rule (``NW.a``), so both runs were
still in that derivation, and no rule of the extra set has been judged on
this layout. The outcome is open. The sign-off command's own DRC of the same
GDS, without the extra rules, found 0 markers.

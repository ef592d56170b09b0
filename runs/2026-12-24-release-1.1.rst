Release 1.1 again: new flops beside their collars, make signoff, release run, hand-off
=======================================================================================

The release 1.1 runs of ``2026-12-23-release-1.1.rst`` left one own check
failing on the ECO layout: four of the 16 new ``read_due`` flops had been
legalized 400 to 470 um from their collars, so their chain links passed the
300 um after which the chains have a lockup latch (``make eco1-chains``,
review R30). This record gives the fix, and the release runs repeated on the
new ECO layout from a clean checkout. All runs here were on a machine of 15
cores and 47 GB, at four layout threads and ten sign-off jobs, so their times
are not comparable with the earlier records.

The fix
-------

The ECO patch stage (``flow/lib/eco_patch.tcl``, ``8cc5135``) now puts each
new register into the nearest run of fill cells wide enough for it
(18.24 um), in a row within 150 um of the ``read_sampled`` flop that it
feeds, and takes that fill out. Before, it was left to the legalizer, which,
with every other cell locked, carried a register to the nearest free sites
anywhere. The other new cells and the repair buffers are placed as before.
Nothing else of the ECO changed: the patch, the cones, the frozen cells and
the repairs are those of the first ECO layout.

.. table:: ECO stages on the 1.0 routed database (``build/eco1/pnr``, clean checkout of ``8cc5135``)
   :widths: 22 78

   =============== ==========================================================
   Stage           Result
   =============== ==========================================================
   1_patch         187 cells added (16 flops, 56 gates, 115 load-repair
                   buffers), 16 gates removed, 2,451 fill cells taken out,
                   296 nets touched; the 16 new flops lie 1.9 to 34.0 um from
                   the ``read_sampled`` flop that each feeds
   2_route         280 nets rerouted incrementally, 0 router violations
   final           hold missed by up to 0.354 ns at 42 endpoints (the new
                   ``A_BIST_DIN`` entries); hold repair added 147 buffers;
                   0 router violations, 0 antenna violations; fill put back.
                   Flow figures, worst over the five modes: setup +0.29 ns
                   (slow), hold +0.05 ns (fast, shift)
   =============== ==========================================================

From the 1.0 routed database to the ECO GDS took about six minutes,
resynthesis of the patched copy included. ``pictures/final-1.1.png`` is drawn
by ``make eco1-picture`` from the ECO layout of the clean checkout.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``8cc5135``
with an empty build folder took 4,549 s. It rebuilt release 1.0 to its routed
database, applied the ECO to GDS, and ran the whole sign-off of
``signoff/pandeirox_mbd_eco1.toml`` with the own checks on the ECO layout. It
exited 2, as it must on any verdict but SIGNOFF PASS::

    SIGNOFF OPEN pandeirox_mbd_eco1 (not signed off): 29 passed; open: mutants, equiv; not applicable: rebuilt, levels, record
    OPEN  mutants      1 of 2 items passed, 1993 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    OPEN  equiv        5 of 6 items passed, 2718 s
            error registers: 64 of 10871 registers' next states are undecided: u_ingress.u_rotator_high.u_rotate.product[0], ...

Both open items are the two ``tool:`` rows of ``signoff/pending``, tried
again with the sign-off command's version 1.6d. Its proof of mutant 23 again
did not finish, and its comparison of the final netlist with the
resynthesized netlist again left the same 64 rotator product registers
undecided. The rows stand, with the own proofs standing in (below).

The 1.0 routed DEF rebuilt here is byte for byte that of release 1.0
(sha256 ``b6d771bd...c2c9da``). The ECO's final DEF is byte for byte the same
in the clean checkout and in the working tree (sha256 ``ef797436...80436f``);
the GDS files differ only in the time stamp that the writer puts in.

.. table:: Own checks on the ECO layout (``build/ownchecks-eco1/summary.txt``)
   :widths: 28 12 60

   ======================== ====== =============================================
   Check                    Result Note
   ======================== ====== =============================================
   eco1-floorplan           pass
   eco1-chains              pass   16 chains of 669 to 675 flops (0.90%), 13
                                   lockup latches, each at a zone change or a
                                   jump over 300 um; no chain inverts or ends on
                                   a synchronizer's first stage
   eco1-scanshift           pass   16 chains of 669 to 675 flops, 803 shift
                                   cycles each way through the routed netlist,
                                   2,573 flops changed in capture, 0 unknown
   eco1-fourstate           pass   719 cycles, IDCODE 15a4d001
   eco1-hold-buffers        pass   1.18% of cell area (limit 2%)
   eco1-equivalence         pass   final netlist equal to the patched RTL's
                                   reference: EQUIVALENT, decided, in about
                                   13 minutes
   mutant-proof             pass   mutant 23 equivalent, decided
   mutant-proof-control     pass   the bit 15 mutant is not equivalent
   eco1-scan-shift-power    pass   0.139 of the column pass; implied IR drop
                                   0.685% VDD, 0.543% VSS at 1.25 times
   ======================== ====== =============================================

.. table:: Release 1.1, first ECO layout against this one (sign-off figures, worst over every mode and corner)
   :widths: 34 22 22 22

   ============================== ================ ================ =============
   Figure                         ``16c65d2``      ``8cc5135``      Change
   ============================== ================ ================ =============
   setup slack, slow              +0.151 ns        +0.162 ns        +0.011
   hold slack, fast               +0.070 ns        +0.070 ns        0
   cells added, removed           344, 16          334, 16          -10, 0
   cells resized, moved           0, 0             0, 0
   nets rerouted                  881              852              -29
   cells placed                   110,019          110,009          -10
   cell area                      1.618 mm2        1.618 mm2        0
   power, column pass             160.5 mW         160.5 mW         0
   IR drop VDD, VSS               0.548%, 0.435%   0.548%, 0.434%   0
   BIST cycles                    5,181            5,181            0
   coverage lines, branches       99.5%, 98.6%     99.5%, 98.6%     0
   mutants all, control           25/30, 18/20     25/30, 19/20
   faults                         6 of 6           6 of 6
   DRC markers, LVS               0, pass          0, pass
   own checks                     chains miss      9 of 9 pass
   verdict                        FAIL (equiv)     OPEN
   ============================== ================ ================ =============

The ``[frozen]`` check passed 7 of 7 (ports, pins, pin order, outline, clock
tree and placement held, an except for each of the 16 new flops and 16
removed gates, none unused). Its goals passed 7 of 7, among them cells added
334 against at most 344, cells removed 16 against 16 and BIST 5,181 cycles
against 6,000. The control draw caught 19 of 20, where the first ECO layout
caught 18: mutant 105 (a collar's ``bist_men`` without reset) is now set aside
by the command's rule for a RAM's idle pins. The survivors of the main draw
are those of the first ECO layout: 2 (a ``read_due`` without reset), 7, 17,
21 and 23, each with its reason in ``signoff/pending``.

The worst paths are those of the first ECO layout: setup
``u_loader.select_used[7]`` to ``load_data[251]`` in func, capture, bist and
tap (+0.162 ns, was +0.151), ``tms`` to the TAP state in shift (+0.755 ns),
and hold ``u_tap.g_fail_sync[0]`` stage 1 to stage 2 in every mode
(+0.070 ns at the fast corner).

Release run
-----------

``make release`` (``signoff run -j 10 signoff/pandeirox_mbd_eco1.toml
--release``) ran next in the same clone on the same layout, alone on the
machine but for the extra DRC rules below, in 3,487 s, and exited 2::

    SIGNOFF FAIL pandeirox_mbd_eco1 (not signed off): 30 passed; failed: mutants, equiv; not applicable: rebuilt, levels

A release allows nothing open, so the two tool items fail it: the mutant
score (25 of 30) and the 64 undecided registers of the comparison with the
resynthesized netlist. Every other check passed, among them frozen, goals,
the faults 6 of 6, and DRC without the extra rules, which a release of this
size leaves out. Release 1.1 is therefore not signed off.

Hand-off
--------

In the same clone, ``make handoff`` built the views of the ECO layout into
``build/handoff`` in 88 s, and ``make handoff-check`` compared them with the
block in 11 s: all 490 judged port arcs within tolerance (the largest
difference against its tolerance, ``in_data[45]`` setup in func, -0.092 ns
against 0.126), the abstract's outline, 143 signal pins and 12 supply pins
equal to the database, and each mode's constraints loading and reading back
unchanged. The liberty views are written one corner a session, from an SDC
without the driving cells. ``make handoff-check-1.0`` then built the 1.0
views from the 1.0 layout of the same clone and checked them, in 104 s with
all 490 judged rows within tolerance, so the 1.0 views stay buildable.

The kit's extra DRC rules
-------------------------

The sign-off command's own run of the kit's extra rules on the ECO GDS
(``signoff run -j 4 signoff/pandeirox_mbd_eco1_extra_drc.toml --only drc``,
``extra_rules = true``) started at 23:58 in the working tree, beside the
release runs, and ran the rules in six parts, each one thread of KLayout on a
copy of the GDS. Five parts finished with 0 markers. The front-end part was
ended after 67 minutes by the kernel's out-of-memory killer, at a moment when
``make signoff`` in the clean clone used most of the memory (the DRC runs had
been given the higher out-of-memory score on purpose, so that the release run
would be spared). The command therefore reported its drc check as failed::

    ERROR drc          2 of 3 items passed, 5254 s
            error run: klayout exited with -9: ...; see .../drc/extra0.log

That part was run again from the command's own script and command line
(``drc/extra0.log.cmd``), on the same copy of the GDS, with six threads in
place of one and the report written to another folder. It finished in
5,745 s, 0 markers::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 5744.71 seconds

.. table:: The kit's extra rules on the ECO GDS of ``8cc5135``
   :widths: 48 16 12 24

   ============================================== ============ ======= ==========
   Part (rules)                                   Rules ended  Markers Seconds
   ============================================== ============ ======= ==========
   front end: NW, PWB, NBL, Act to Sal, LBE       194 (rerun)  0       5,745
   LU.a                                           1            0       716
   LU.c, LU.c1                                    2            0       3,582
   LU.d                                           1            0       1,288
   LU.d1                                          1            0       1,140
   metal: M1.c to M5.d, fills, V1 to V4, slots    93           0       718
   ============================================== ============ ======= ==========

So every part of the kit's extra rules has now judged the release 1.1 layout,
292 rule reports in all, without a marker, and there was nothing to fix. The
command's own verdict on the run stays a failure, because one of its parts
was killed; the front-end part's clean result comes from the rerun of its
script outside the command. Density was not checked in this run.

CI
--

``.ci/run`` ran from a clean clone of ``4d265ea`` with an empty ``HOME`` and
build folder, beside the extra DRC rules on one core, and passed in 1,910 s
(31.8 minutes). Its ECO part is the same as in the record of
``2026-12-23-release-1.1.rst``, whose runs (3,109 s before the ECO, 3,930 s
after it) were on another machine and beside other runs, so the three times
are not comparable. The aim of 30 minutes is still missed, by 110 s.

Release 1.1, third ECO layout: the patched synthesis keeps 1.0's operators
==========================================================================

The release 1.1 runs of ``2026-12-24-release-1.1.rst`` left two items open,
both ``tool:`` rows of ``signoff/pending``: the mutant score, and the
sign-off comparison of the final ECO netlist with the resynthesized patched
netlist (``equiv``), which left the 64 product registers of the two rotator
multipliers undecided. This record gives the change that closes the second,
and the release runs repeated from a clean checkout of ``ca9034e``. All runs
here were on a machine of 15 cores and 47 GB, at four layout threads and ten
sign-off jobs.

The change
----------

The comparison failed because synthesis of the patched copy built the two
rotator multipliers, which the patch does not touch, in another structure
than the 1.0 synthesis had, while the ECO layout keeps 1.0's. The patched
synthesis now builds its operators as the 1.0 synthesis built them:

- ``tools/synth_choices.tcl`` runs the block's synthesis script once more on
  the unpatched sources, into ``build/eco1/choices``, and writes the
  synthesizer's record of how it built each operator and which polarity each
  register took. make stops unless that run's netlist equals the 1.0 netlist
  byte for byte, so the record describes the netlist that the 1.0 layout
  holds. The run takes about 26 s.
- ``tools/synth_patched.tcl`` passes that record to the patched synthesis,
  which then builds 141 of its 143 operators as the 1.0 synthesis built them
  (the synthesizer's own count). Nothing else of the synthesis changed.

The patched netlist has 85,066 cells (the previous one 85,458, 1.0 85,162),
10,871 registers, and an estimated clock margin of +0.006 ns. The cone that
the ECO copies is smaller: 16 flops and 47 gates, where it was 16 flops and
56 gates. As a first test, the sign-off comparison of the previous ECO layout
(of ``8cc5135``) with the new patched netlist passed, 6 of 6 items in 39 s.

.. table:: ECO stages on the 1.0 routed database (``build/eco1/pnr``, clean checkout of ``ca9034e``)
   :widths: 22 78

   =============== ==========================================================
   Stage           Result
   =============== ==========================================================
   1_patch         172 cells added (16 flops, 47 gates, 109 load-repair
                   buffers), 16 gates removed, 2,451 fill cells taken out,
                   286 nets touched; the 16 new flops lie 1.9 to 34.0 um from
                   the ``read_sampled`` flop that each feeds
   2_route         270 nets rerouted incrementally, 0 router violations
   final           hold missed by up to 0.345 ns at 39 endpoints (the new
                   ``A_BIST_DIN`` entries); hold repair added 146 buffers;
                   0 router violations, 0 antenna violations; fill put back.
                   Flow figures, worst over the five modes: setup +0.29 ns
                   (slow), hold +0.05 ns (fast, shift)
   =============== ==========================================================

``pictures/final-1.1.png`` is drawn by ``make eco1-picture`` from this ECO
layout in the clean checkout.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``ca9034e``
with an empty build folder took 3,491 s. It rebuilt release 1.0 to its routed
database, applied the ECO to GDS, and ran the whole sign-off of
``signoff/pandeirox_mbd_eco1.toml`` with the own checks on the ECO layout. It
exited 2, as it must on any verdict but SIGNOFF PASS::

    SIGNOFF OPEN pandeirox_mbd_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
    PASS  equiv        6 of 6 items passed
            registers pass 10871 of 10871 registers' next states proved equal to the synthesised netlist
    OPEN  mutants      1 of 2 items passed, 1908 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The equiv row is gone from ``signoff/pending``. The one open item is the
mutant row, a ``tool:`` row, tried again with the sign-off command's version
1.6d: its proof of mutant 23 again did not finish. The command gives each
such proof of the whole design 20 s of processor time, which the
project's settings do not change. ``make mutant-proof`` stands in, as before.

The 1.0 routed DEF rebuilt here is byte for byte that of release 1.0
(sha256 ``b6d771bd...c2c9da``). The ECO's final DEF is byte for byte the same
in the clean checkout and in the working tree (sha256 ``50e61592...565d05``).
The two GDS files have the same size and differ only in the date fields of
the library and structure headers (1,172 bytes).

.. table:: Own checks on the ECO layout (``build/ownchecks-eco1/summary.txt``)
   :widths: 28 12 60

   ======================== ====== =============================================
   Check                    Result Note
   ======================== ====== =============================================
   eco1-floorplan           pass   57.8% utilization, every band under 70%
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
                                   12 minutes
   mutant-proof             pass   mutant 23 equivalent, decided
   mutant-proof-control     pass   the bit 15 mutant is not equivalent
   eco1-scan-shift-power    pass   0.139 of the column pass; implied IR drop
                                   0.685% VDD, 0.543% VSS at 1.25 times
   ======================== ====== =============================================

.. table:: Release 1.0 and the release 1.1 layouts (sign-off figures, worst over every mode and corner)
   :widths: 30 16 20 20 14

   ========================== ============== ================== ================== ========
   Figure                     1.0            1.1, ``8cc5135``   1.1, ``ca9034e``   Change
   ========================== ============== ================== ================== ========
   setup slack, slow          +0.122 ns      +0.162 ns          +0.165 ns          +0.003
   hold slack, fast           +0.070 ns      +0.070 ns          +0.070 ns          0
   cells after synthesis      85,162         85,458             85,066             -392
   cells added, removed       \-             334, 16            318, 16            -16, 0
   cells resized, moved       \-             0, 0               0, 0               0, 0
   nets rerouted              \-             852                822                -30
   cells placed               \-             110,009            109,993            -16
   cell area                  1.614 mm2      1.618 mm2          1.618 mm2          0
   power, column pass         160.3 mW       160.5 mW           160.5 mW           0
   IR drop VDD, VSS           0.55%, 0.43%   0.548%, 0.434%     0.548%, 0.435%     0
   BIST cycles                5,181          5,181              5,181              0
   coverage lines, branches   99.5%, 98.6%   99.5%, 98.6%       99.5%, 98.6%       0
   mutants all, control       25/30, 17/20   25/30, 19/20       25/30, 19/20       0
   faults                     2 of 2         6 of 6             6 of 6
   DRC markers, LVS           0, pass        0, pass            0, pass
   equiv                      pass           open (tool)        pass
   own checks                 7 of 7         9 of 9             9 of 9
   verdict                    OPEN           OPEN               OPEN
   ========================== ============== ================== ================== ========

The 1.0 column is from ``2026-12-23-make-signoff.rst``. The ``[frozen]``
check passed 7 of 7 (ports, pins, pin order, outline, clock tree and
placement held, an except for each of the 16 new flops and 16 removed gates,
none unused), and the goals 7 of 7, among them cells added 318 against at
most 344, cells removed 16 against 16 and BIST 5,181 cycles against 6,000.
The mutant draw and its survivors are those of the previous layouts, since
the draw is made on the patched RTL, which did not change: main draw 2 (a
``read_due`` without reset), 7, 17, 21 and 23, control 93; each has its
reason in ``signoff/pending`` or ``2026-12-23-eco1.rst``.

The worst paths of every mode are the same paths as on the layout of
``8cc5135``: setup ``u_loader.select_used[7]`` to ``load_data[251]`` in func,
capture, bist and tap (+0.165 ns, was +0.162), ``tms`` to the TAP state in
shift (+0.755 ns, unchanged), and hold ``u_tap.g_fail_sync[0]`` stage 1 to
stage 2 in every mode (+0.070 ns at the fast corner, unchanged).

Release run
-----------

``make release`` (``signoff run -j 10 signoff/pandeirox_mbd_eco1.toml
--release``) ran next in the same clone on the same layout, beside the extra
DRC rules below, in 2,524 s, and exited 2::

    SIGNOFF FAIL pandeirox_mbd_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

A release allows nothing open, so the mutant row fails it, 25 of 30 against
the 26 required. Every other check passed, equiv among them. Release 1.1 is
therefore not signed off, on the mutant score alone.

The release run's control draw passed at 18 of 20 (at least 70%), with
survivors 93 and 97, where the ``make signoff`` run above had 19 of 20 with
97 set aside: the command's proof that would set mutant 97 aside stopped at
its limit of 20 s of processor time without a result (its ``spread97.log``
ends at 16.68 s). Mutant 97 changes no port; its reason is written in
``2026-12-24-mutants-retry.rst`` (thirteenth run). This paragraph was added
after that later run, read from the release run's ``mutants.csv`` and proof
log, which the first text of this record did not state.

Hand-off
--------

In the same clone, ``make handoff`` built the views of the ECO layout into
``build/handoff`` in 71 s, and ``make handoff-check`` compared them with the
block in 10 s: all 490 judged port arcs within tolerance (the largest
difference against its tolerance, ``in_data[45]`` setup in func and shift,
-0.092 ns against 0.126), the abstract's outline, 143 signal pins and 12
supply pins equal to the database, and each mode's constraints loading and
reading back unchanged. ``make handoff-check-1.0`` then built the 1.0 views
from the 1.0 layout of the same clone and checked them, in 100 s with all 490
judged rows within tolerance.

The kit's extra DRC rules
-------------------------

The sign-off command's own run of the kit's extra rules on this ECO GDS
(``signoff run -j 4 signoff/pandeirox_mbd_eco1_extra_drc.toml --only drc``,
``extra_rules = true``) started at 04:37 in the working tree, whose ECO DEF is
byte for byte that of the clean checkout, and ran the rules in six parts, each
one thread of KLayout on a copy of the GDS, beside the sign-off base deck.
This time no part was killed, and the command passed its drc check with the
extra rules, in 6,628 s::

    PASS  drc          3 of 3 items passed, 6628 s
            deck pass ran 862 KLayout rules; markers in .../extra-drc-eco1/drc
            note: density was not checked

.. table:: The kit's extra rules on the ECO GDS of ``ca9034e``
   :widths: 48 16 12 24

   ============================================== ============ ======= ==========
   Part (rules)                                   Log          Markers Seconds
   ============================================== ============ ======= ==========
   front end: NW, PWB, NBL, Act to Sal, LBE       ``extra0``   0       6,129
   LU.a                                           ``extra1``   0       621
   LU.c, LU.c1                                    ``extra4``   0       3,690
   LU.d                                           ``extra2``   0       1,163
   LU.d1                                          ``extra3``   0       1,076
   metal: M1.c to M5.d, fills, V1 to V4, slots    ``extra5``   0       775
   ============================================== ============ ======= ==========

So the kit's extra rules have judged the ECO layout of ``ca9034e`` in full,
through the sign-off command itself, without a marker, and there was nothing
to fix. The front-end part, which was killed for memory in the run of
``2026-12-24-release-1.1.rst``, finished on one thread in 6,129 s. A second
run of that part at six threads, started from the command's script as a
fall-back, was stopped unfinished once the command's own run had passed.
Density was not checked.

CI
--

``.ci/run`` ran from a clean clone of ``ca9034e`` with an empty ``HOME`` and
build folder, beside two single-part runs of the kit's extra DRC rules, and
passed in 1,763 s (29.4 minutes), within the aim of 30 minutes. It now also
runs the choices synthesis (about 26 s). The run of ``4d265ea`` in
``2026-12-24-release-1.1.rst`` took 1,910 s beside other runs, so the two
times are not strictly comparable.

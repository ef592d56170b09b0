Release 1.1: make signoff, the release run and the hand-off
===========================================================

Release 1.1 is the BIST ECO of ``2026-12-23-eco1.rst`` on the release 1.0
layout. Every run below started from a fresh clone of ``16c65d2`` with an
empty build folder (a plain folder in the clone, not a link), at four layout
threads and ten sign-off jobs. The release is named by ``3fb14a4``, which adds
to ``16c65d2`` no change of the layout stages: the goals of the ECO size and
BIST cycles (their figures are those measured here), the two tool rows of
``signoff/pending``, and the own-check fixes of ``ddd24a2`` and ``f57d9cf``.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` took 7,016 s. It rebuilt release 1.0
to its routed database, applied the ECO to GDS, and ran the whole sign-off of
``signoff/pandeirox_mbd_eco1.toml`` beside the own checks on the ECO layout.
It exited 2, as it must on any verdict but SIGNOFF PASS::

    SIGNOFF FAIL pandeirox_mbd_eco1 (not signed off): 29 passed; failed: equiv; open: mutants; not applicable: rebuilt, levels, record
    ERROR equiv        5 of 6 items passed, 3446 s
            error registers: 64 of 10871 registers' next states are undecided: u_ingress.u_rotator_high.u_rotate.product[0], ...
    OPEN  mutants      1 of 2 items passed, 3656 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The 1.0 routed DEF that this run rebuilt is byte for byte the one of release
1.0 (sha256 ``b6d771bd...c2c9da``, the same in the 1.0 release clone), so the
1.0 database still rebuilds from ``rtl/`` and the 1.0 scripts. The ECO's
final DEF is byte for byte the one of the ECO trial in the working tree
(``92bf3e67...e480e``).

The equivalence check compares the final netlist with ``files.synth``, the
netlist of the patched RTL. Synthesis of the patched copy restructured the
two rotator multipliers, which the patch does not touch, and the command's
prover did not decide those 64 product registers of the two structures
against each other. The same run's rtl check compared the final netlist with
the patched RTL and passed, with 1,207 of 36,073 points resting on random
cycles, as in release 1.0. The project's own proof, given the hints of the 1.0
synthesis whose structure the layout keeps (``make eco1-equivalence`` from
``f57d9cf``), proved the same final netlist (the working tree's, byte for byte
the same DEF) equal to the reference of the patched RTL: EQUIVALENT, decided,
in about 1,200 s. ``signoff/pending`` lists the equiv item as a tool item with
that proof standing in.

.. table:: Own checks on the ECO layout (``build/ownchecks-eco1/summary.txt``)
   :widths: 28 12 60

   ======================== ====== =============================================
   Check                    Result Note
   ======================== ====== =============================================
   eco1-floorplan           pass
   eco1-chains              miss   four new flops were placed 400 to 470 um
                                   from their collars, and their links exceed
                                   the 300 um lockup rule; every other item
                                   passes (16 chains of 669 to 675, 0.90%)
   eco1-scanshift           fail   the target lacked its cell models at
                                   ``16c65d2`` (fixed in ``ddd24a2``); run again
                                   on the same layout: 16 chains of 669 to 675
                                   flops, 803 shift cycles each way, 0 unknown
   eco1-fourstate           pass   719 cycles, IDCODE 15a4d001
   eco1-hold-buffers        pass
   eco1-equivalence         fail   eqcheck ran out of its 3,600 s budget with
                                   906 points open, given the patched
                                   synthesis's hints, which do not fit the 1.0
                                   structure of the layout; with the 1.0 hints (``f57d9cf``) it proved the same
netlist equal in about 1,200 s
   mutant-proof             pass   mutant 23 equivalent, decided
   mutant-proof-control     pass   bit 15 mutant not equivalent
   eco1-scan-shift-power    pass   0.139 of the column pass; implied IR drop
                                   0.685% VDD, 0.543% VSS at 1.25 times
   ======================== ====== =============================================

.. table:: Release 1.0 against 1.1 (sign-off figures, worst over every mode and corner)
   :widths: 34 22 22 22

   ============================== ================ ================ =============
   Figure                         1.0 (``0576c5e``) 1.1 (``16c65d2``) Change
   ============================== ================ ================ =============
   setup slack, slow              +0.122 ns        +0.151 ns        +0.029
   hold slack, fast               +0.070 ns        +0.070 ns        0
   synthesized cells              85,162           85,458           +296
   cells placed                   \-               110,019
   registers on chains            10,706           10,722           +16
   power, column pass             160.3 mW         160.5 mW         +0.2
   IR drop VDD, VSS               0.55%, 0.43%     0.548%, 0.435%   0
   BIST cycles                    5,181            5,181            0
   coverage lines, branches       99.5%, 98.6%     99.5%, 98.6%     0
   mutants all, control           25/30, 17/20     25/30, 18/20
   DRC markers, LVS               0, pass          0, pass
   checks passed                  29 (OPEN)        29 (FAIL: equiv)
   ============================== ================ ================ =============

The ``[frozen]`` figures against the 1.0 routed DEF: 344 cells added (16
``read_due`` flops, 56 gates of the cone, 125 load-repair and 147 hold
buffers), 16 removed (the AND that fed each ``read_sampled``), 0 resized,
0 moved, 881 nets rerouted. The frozen check passed 7 of 7, with ports, pins,
pin order, outline, clock tree and placement held.

Worst paths where they changed
------------------------------

Hold is unchanged in every mode (``u_tap.g_fail_sync[0]`` stage 1 to stage 2,
+0.070 ns at the fast corner), and so is setup in shift (``tms`` to the TAP
state, +0.755 ns). In func, capture, bist and tap the worst setup path was
``u_loader.select_channel[3][0]`` to ``load_data[124]`` at +0.122 ns in 1.0
and is ``u_loader.select_used[7]`` to ``load_data[251]`` at +0.151 ns in 1.1.
The ECO touched no loader cell, so the gain comes from the router's rework of
neighbouring wires, which changes coupling on the long loader nets.

Release run
-----------

``signoff run -j 6 signoff/pandeirox_mbd_eco1.toml --release`` ran in the same
clone on the same layout, beside CI and the hand-off, in 7,152 s, and exited 1::

    SIGNOFF FAIL pandeirox_mbd_eco1 (not signed off): 30 passed; failed: mutants, equiv; not applicable: rebuilt, levels

A release allows nothing open, so the two pending items fail it: the mutant
score (25 of 30) and the undecided equivalence with the resynthesized
netlist. Every other check passed, the faults 6 of 6 and DRC without the
extra rules, which a release of this size leaves out. Release 1.1 is
therefore not signed off.

CI time
-------

``.ci/run`` was run from a fresh clone with an empty ``HOME`` and build
folder, before and after the release 1.1 changes to ``make check``, which add
the ECO through detailed routing, the ECO configuration's lock, design and
bench, and the mutant 23 proof and its control.

.. table:: CI runs (``.ci/run`` in a fresh clone)
   :widths: 14 12 12 62

   ======== =========== ======== =================================================
   Run      Commit      Seconds  Beside it on the machine
   ======== =========== ======== =================================================
   before   ``26b3b25`` 3,109    ECO development runs (synthesis, ECO stages,
                                 partial sign-off runs)
   after    ``16c65d2`` \-       stopped at 18:15 by the memory limit in its clock
                                 tree stage (given the higher OOM score on purpose)
                                 while ``make signoff`` of release 1.1 routed
   after    ``88d0639`` 3,930    the release run and the hand-off of release 1.1
   ======== =========== ======== =================================================

Both measured runs passed. The 1.0 record's 51 minutes was an expectation.
Neither run had the machine to itself, so the difference of 821 s is an upper
bound on what the ECO adds; from the 1.0 database to the ECO GDS took 12
minutes in the make signoff run. The aim of 30 minutes is not met.

The kit's extra DRC rules
-------------------------

The sign-off command's own run of the extra rules
(``signoff/pandeirox_mbd_eco1_extra_drc.toml``, ``--only drc`` with
``extra_rules = true``, three jobs) started at 18:18 on the ECO GDS and was
stopped at 19:55, after 97 minutes, to leave memory for the release run and
CI. It runs the rules in six parts. LU.a (1,196 s) and LU.d (2,278 s) had
finished with 0 markers. The front-end part (NW, PWB, NBL, Act, AFil, TGO,
Gat and the rest), LU.c, LU.c1 and LU.d1 were still running, and the metal
part (M1.c to M5Fil.d) had not started. No marker was found, so nothing was
fixed, and the other extra rules have still not judged the layout.

Hand-off
--------

``make handoff-check-eco1`` (the target's name at ``16c65d2``, now ``make
handoff-check`` with ``make handoff``) built the views of the ECO layout into
``build/handoff-eco1`` and compared them with it in 175 s: all 490 judged port
arcs within tolerance (the largest, ``in_data[47]`` hold in shift, +0.074 ns
against 0.132), the abstract's outline, 143 signal pins and the 12 supply pins
equal to the database, and each mode's SDC loading and reading back unchanged.
The 1.0 views remain buildable with ``make handoff-1.0``, which was not run
here.

Release 1.2: the TAP updates on the falling edge of tck
=======================================================

Release 1.1 latched the TAP's instruction, MODE register and BIST_START
request on the rising edge of ``tck`` that leaves Update-IR or Update-DR, and
cleared the mode on the rising edge after the controller entered
Test-Logic-Reset. IEEE 1149.1 updates on the falling edge in the state, and
lets ``tck`` stop low indefinitely. A tester that stopped ``tck`` after the
falling edge in Update-DR of a MODE write therefore left the mode unchanged
for as long as ``tck`` rested, and one that stopped it after the fifth
falling edge of a Test-Logic-Reset by ``tms`` from Shift-DR, Pause-DR,
Capture-DR or Shift-IR left the block in ``bist`` or ``test_mode``, with the
core held in reset or the macros disabled. Release 1.2 mends this as a
functional ECO on the routed 1.1 database. This record gives the change, the
ECO stages and the sign-off runs. All runs were on a machine of 15 cores and
47 GB, at four layout threads and ten sign-off jobs.

The change
----------

``eco/tap_update_edge.patch`` is applied to the copy of ``rtl/`` and ``tb/``
after the 1.1 patch, under ``build/eco2/src``; ``rtl/``, ``tb/`` and
``eco/bist_compare.patch`` are unchanged, so make still rebuilds the 1.0 and
1.1 databases (their final DEFs below are byte for byte those of the 1.0 and
1.1 records).

- ``rtl/tap_controller.sv``: the instruction register's parallel output, the
  MODE register, the BIST start toggle and its ``started`` flag are clocked on
  the falling edge of ``tck``. They load in Update-IR, Update-DR and
  Test-Logic-Reset as before, now on the falling edge in the state; the shift
  registers and the controller stay on the rising edge. ``trst_n`` still
  clears them at once.
- Bench: the bench's copy of the mode register changes on the falling edge of
  ``tck`` in Update-DR (for a MODE write that the bench announced) and in
  Test-Logic-Reset, so every exact-cycle check of a mode entry or exit counts
  from the update as the interface now states it, and the reset sweep of
  ``+test=sweep`` counts from the falling edge of the start update
  (Capture-DR plus 3.5 ``tck`` cycles). ``tck`` can be stopped low. The run
  ``+test=tap`` ends with the issue's two cases: a MODE write of 10 whose
  ``tck`` stops after the falling edge in Update-DR, with ``in_ready`` and
  ``out_valid`` required low from the third ``clk`` edge after it for 100
  edges; and five Test-Logic-Reset runs with ``tck`` stopped after the fifth
  falling edge, from Shift-DR in ``bist`` and in ``test_mode``, from Pause-DR
  in ``bist``, from Capture-DR in ``test_mode`` and from Shift-IR in
  ``bist``. In each the core must come out of its exit reset and raise
  ``in_ready`` in the model's cycle, and after the two Shift-DR runs a
  dataset is taken and searched with ``tck`` still stopped and must give the
  model's result. The bench has twelve runs at most, so the cases are part of
  the ``tap`` run; ``+test=tap_stopped`` runs them alone, outside the
  sign-off list.
- Fault ``tests/faults/eco2_tap_rising_mode.patch`` puts the MODE register of
  the copy back on the rising edge, and the sign-off faults check saw
  ``+test=tap`` fail on it (below). The same bench, run by hand on the
  unpatched 1.1 RTL of ``build/eco1/src``, failed the same way, at the first
  MODE write into ``bist`` (cycle 3,317: ``in_ready`` 1 where the update on
  the falling edge requires the core to be held), and ``+test=tap_stopped``
  failed there at the stopped Update-DR (cycle 143, ``in_ready`` 1 at the
  third ``clk`` edge). On the patched copy both pass.

The interface (``doc/interface.rst``, TAP and Resets) states the falling-edge
update and clear, and counts the exit timing and the BIST_START rule from
that update. The ``trst_n`` crossing reason of the three configurations now
gives the real release rule: ``trst_n`` rises with ``tms`` high or with
``tck`` held, as the integration notes require.

ECO stages
----------

The patched copy synthesizes with the 1.0 synthesis's operator choices, as
for 1.1, to 85,196 cells, 10,871 registers. Its TAP registers carry the
falling-edge cell type in their names (``u_tap.mode[0]$_DFFE_NN0P_`` for
``u_tap.mode[0]$_DFFE_PN0P_``), so the cone copy, which neither removes
registers nor adds any but scan flops, would not find them.
``scripts/eco_retyped.py`` pairs each register of the 1.1 netlist that the
1.2 netlist lacks with the 1.2 register of the same signal and cell, here
eight pairs, writes the 1.2 netlist again with the 1.1 names, and writes the
renames that follow the edits. On that netlist ``scripts/eco_cones.py``
finds 8 changed endpoints, the clock pins of those registers, and nothing
else: no new register, no copied gate. It hangs the eight clock pins on the
inverted ``tck`` net that already clocks ``tdo``, which would then have 9
loads against the fanout limit of 8 that the sign-off holds on clocks too, so
``scripts/eco_clock_fanout.py`` copies that net's driver, an
``sg13g2_inv_4``, for the eight: the copy ``eco2_clock_1`` takes
``clknet_leaf_5_tck``, the nearest leaf of the ``tck`` tree that the
registers left, and sits at their middle.

.. table:: ECO stages on the 1.1 routed database (``build/eco2/pnr``, clean checkout)
   :widths: 22 78

   =============== ==========================================================
   Stage           Result
   =============== ==========================================================
   1_patch         1 cell added (``eco2_clock_1``), none removed, the load
                   repair added nothing, 22 fill cells taken out, 6 nets
                   touched, eight registers renamed
   2_route         6 nets rerouted incrementally, 0 router violations
   final           no setup or hold miss in any mode at either corner, so no
                   repair; 0 antenna violations; fill put back. Flow figures,
                   worst over the five modes: setup +0.29 ns (slow), hold
                   +0.05 ns (fast, shift), as for 1.1
   =============== ==========================================================

The DEFs of the clean checkout equal those of the working tree byte for
byte: 1.0 ``b6d771bd...c2c9da``, 1.1 ``50e61592...565d05`` (both as recorded
for 1.0 and 1.1), 1.2 ``a04271dc...604537``. The ECO also repeated byte for
byte in the working tree when its sources were rebuilt.
``pictures/final-1.2.png`` is drawn by ``make eco2-picture``.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``21b7aad``
with an empty build folder took 4,059 s. It rebuilt 1.0 to its routed
database, applied the 1.1 ECO and the 1.2 ECO to GDS, and ran the whole
sign-off of ``signoff/pandeirox_mbd_eco2.toml`` with the own checks on the
1.2 layout::

    SIGNOFF FAIL pandeirox_mbd_eco2 (not signed off): 29 passed; failed: goals; open: mutants; not applicable: rebuilt, levels, record
    FAIL  goals        5 of 7 items passed, 0 s
            fail cells_added: 9 (at most 1)
            fail cells_removed: 8 (at most 0)

The ECO size goals had been set to the one inverter. The sign-off command
counts each renamed register as removed under its 1.1 name and added under
its 1.2 name, so the ECO, unchanged, is 9 added and 8 removed; ``e7eb86b``
sets the bounds to those counts and says why. The ``[frozen]`` check passed
7 of 7 (ports, pins, pin order, outline, clock tree and placement held, with
17 clock-tree and 8 placement changes allowed by the except list, none of it
unused). Every other check passed, among them:

- ``slack`` 99 of 99, every mode at every corner: setup +0.165 ns (slow,
  func, capture, bist and tap; shift +0.749 ns on ``tms``), hold +0.070 ns
  (fast, every mode), as for 1.1. The paths of the falling-edge registers
  have wide margins: the start toggle reaches the ``clk`` synchronizer with
  6.72 ns left of its 8 ns bound (slow), and their worst hold, ``started`` to
  itself, is +0.141 ns (fast).
- ``bench`` 16 of 16 (``+test=tap`` with the stopped-``tck`` cases),
  ``gatesim`` 24 of 24 (every run on the synthesized and final netlists, BIST
  among them), ``coverage`` 99.5% of lines, 98.8% of branches.
- ``equiv`` 6 of 6 (10,871 of 10,871 registers' next states, clocks and
  edges, resets and sets proved equal to the resynthesized netlist), and
  ``rtl`` 7 of 7 with the note that 897 of 36,073 compare points rest on
  20,000 random cycles (lane multiplier registers); ``eco2-equivalence``
  below proves the whole final netlist.
- ``crossings`` 17 of 17, ``electrical`` 46 of 46 (the new inverter's 8
  loads within the limit), ``drc`` 0 markers, ``lvs`` 11 of 11, ``ir``
  0.548% VDD and 0.435% VSS at 160.47 mW, ``faults`` 7 of 7: the five BIST
  faults fail ``+test=bist``, ``eco2_unreset_ready`` fails the four-state
  power-up, and ``eco2_tap_rising_mode`` fails ``+test=tap`` (cycle 3,317:
  ``core reset by mode 10: in_ready 1``).
- ``mutants``, open on the pending row: 25 of 30 in the full draw, 19 of 20
  in control. The draw, the verdicts and the mutated places equal those of
  the mutant check run alone on the working tree (compared field by field,
  55 rows): survivors 2, 7, 17, 21 and 23, set aside 4 and 24, 5 equivalent;
  control survivor 93, set aside 97 and 105, the survivors and set-aside
  mutants of every 1.1 run in which 97's proof finished. Two mutants lie in
  ``tap_controller.sv``: 26 (the start toggle inverted) and 103 (the
  Shift-IR arm never taken), both caught by ``+test=bist``.
  ``proofs/proof23.log`` is empty again.

The run wrote the 1.2 figures to ``runs/signoff.csv`` (``763f14c``).

The same clone was then brought to ``763f14c`` (``git pull``), which changes
only the goals' bounds and ``runs/signoff.csv``. No stage's sources changed,
so ``make signoff`` rebuilt nothing and ran the whole sign-off and the own
checks again on the same layout, in 3,869 s (beside the extra DRC rules
below), and exited 2::

    SIGNOFF OPEN pandeirox_mbd_eco2 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, levels
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Every figure equals the first run's: setup +0.165 ns, hold +0.070 ns,
160.47 mW, IR drop 0.548% and 0.435%, BIST 5,183 cycles, coverage 99.5% and
98.8%, 9 cells added and 8 removed (goals at most 9 and 8), 6 nets rerouted,
and the mutant table's verdicts, row for row. ``proofs/proof23.log`` is empty
again. The one open item is the pending mutant row, a ``tool:`` row, so
release 1.2 is not signed off. Every own check passed in both runs.

.. table:: Own checks on the 1.2 layout (``build/ownchecks-eco2/summary.txt``, both runs)
   :widths: 28 12 60

   ======================== ====== =============================================
   Check                    Result Note
   ======================== ====== =============================================
   eco2-floorplan           pass   57.8% utilization, every band under 70%
   eco2-chains              pass   16 chains of 669 to 675 flops (0.90%),
                                   10,722 scan flops, the ``tck`` registers
                                   kept off the chains
   eco2-scanshift           pass   every chain shifted through the routed
                                   netlist, chain lengths as for 1.1
   eco2-fourstate           pass   power-up of the patched RTL
   eco2-hold-buffers        pass   1.18% of cell area (limit 2%)
   eco2-equivalence         pass   final netlist EQUIVALENT to the patched
                                   RTL's reference, decided
   mutant-proof             pass   mutant 23 equivalent, decided
   mutant-proof-control     pass   the bit 15 mutant is not equivalent
   eco2-scan-shift-power    pass   the column pass is the heavier load;
                                   implied IR drop 0.685% VDD, 0.543% VSS at
                                   1.25 times
   ======================== ====== =============================================

Release run
-----------

``make release`` (``signoff run -j 10 signoff/pandeirox_mbd_eco2.toml
--release``) ran next in the same clone at ``763f14c`` on the same layout, in
3,819 s, and exited 2::

    SIGNOFF FAIL pandeirox_mbd_eco2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

A release allows nothing open, so the mutant row fails it, 25 of 30 against
the 26 required. Every other check passed, the record among them (23 of 23
figures within 2% of ``runs/signoff.csv``). Its mutant table has the same
rows and verdicts as the two ``make signoff`` runs; control passed at 19 of
20, with 97 and 105 set aside by rule, and ``proofs/proof23.log`` is empty.
Release 1.2 is therefore not signed off, on the mutant score alone.

Hand-off
--------

In the same clone, ``make handoff`` built the views of the 1.2 layout into
``build/handoff`` in 77 s, and ``make handoff-check`` compared them with the
block in 10 s: all 490 judged port arcs within tolerance (the largest
difference, ``in_data[45]`` setup in func and shift, -0.092 ns against 0.126,
as for 1.1; ``tms``, ``tdi`` and ``tdo`` within 0.001 ns), the abstract's
outline, 143 signal pins and 12 supply pins equal to the database, and each
mode's constraints loading and reading back unchanged.

The kit's extra DRC rules
-------------------------

The sign-off command's own run of the kit's extra rules on the 1.2 GDS
(``signoff run -j 4 signoff/pandeirox_mbd_eco2_extra_drc.toml --only drc``,
``extra_rules = true``) ran in the working tree, whose 1.2 DEF is byte for
byte that of the clean checkout, beside the second ``make signoff`` and the
release run, in six parts of one thread each, and passed::

    PASS  drc          3 of 3 items passed, 6664 s
            deck pass ran 862 KLayout rules; markers in .../extra-drc-eco2/drc
            note: density was not checked

Density
-------

``make density`` now reads the 1.2 GDS. In the working tree (1.2 DEF byte for
byte that of the clean checkout) it took 1,313 s at four threads and failed,
as on 1.1, with 126 markers in 13 of its 20 rules and the same global
densities to two decimals: Activ 32.70%, Metal1 27.24%, Metal2 15.84%,
Metal3 22.11%, Metal4 18.02%, Metal5 16.43%, TopMetal1 20.31% and TopMetal2
0%, against minima of 35% (25% for the top metals). The block has no fill;
fill stays with the chip (``2026-12-24-density.rst``).

CI
--

``make check`` in a clean clone of ``a805163`` ran the layout side to the
final 1.2 database (``eco2-timing``: every mode at both corners met, as in
the ECO stages above) and passed it in 2,073 s. On the source side the
``model`` target stopped: this machine's Python had no pytest, which
``.ci/run`` installs first. After installing it as ``.ci/run`` does, the
source targets that had not run were run in the same clone and all passed
in 651 s: ``model`` (52 tests), ``fourstate``, ``probes`` (5 runs),
``eco2-bench`` (lock, design and 16 of 16 bench items of the 1.2
configuration), ``mutant-proof``, ``mutant-proof-control`` and ``coverage``;
``bench`` and ``mutants`` had passed in the first run.

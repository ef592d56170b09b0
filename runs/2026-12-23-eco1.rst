Release 1.1 ECO: BIST compares every scheduled read
===================================================

The mutant run of release 1.0 showed two production test escapes in the
memory BIST. Control mutant 111 held one store collar's ``bist_men`` register
at 0 and BIST still passed, because the collar scheduled its compare from the
same register (``read_sampled <= bist_men && bist_ren``). Control mutant 95
held a bank collar's ``bist_wen`` at 1. The kit's macro model writes
``A_BIST_DIN`` whenever the BIST write enable is high and returns the written
data on a read (write-through), and the collar drove the expected data on
reads, so every read wrote and returned the expected word and passed.

The change was reviewed before its patch was written, against the
requirements, the specification and the planned change, and gave rows R20 to
R29 of ``doc/design_review.rst``. The planned change held. The review found
further escapes of the same kind: ``bist_ren`` stuck at 0 or at 1 passed in
1.0 and fails with the change, while a compare path stuck at no-fail is still
seen by neither BIST nor, for the byte compares, scan (R24, open).

Patch
-----

``eco/bist_compare.patch`` changes ``bist_collar``, ``sram_256x32`` and
``sram_512x64`` in a copy of the sources under ``build/eco1/src``. Each collar
gets a ``read_due`` register, loaded from the controller's operation
(``bist_op[BIST_REN] && bist_op[BIST_MEN] && in_range``), and
``read_sampled`` follows it. Reads drive ``bist_data ^ bist_ren`` on
``A_BIST_DIN``. ``rtl/`` and ``tb/`` are unchanged, and the bench needed no
change. A first version also wrote the sticky fail bit as one expression
(review R26). It was left out, because synthesis then names the fail
registers differently from the 1.0 layout.

16 flops are added, one ``read_due`` per collar. Each is a scan flop, linked
into the chain of its collar's ``read_sampled`` directly ahead of it, so that
chain grows by one and no other flop changes chain or place.

ECO stages
----------

Resynthesis of the patched copy (``make eco1-synth``) gave 85,474 cells
against 85,178 for 1.0, with 16 more registers. Synthesis restructures logic
that the patch does not touch, so the endpoints were compared by the values
of their cones under 256 random patterns of the registers, macro outputs and
ports, not by structure. That marked 832 endpoints as changed, all of them
the expected ones: the 768 ``A_BIST_DIN`` pins, the 16 ``read_sampled`` D
pins and the pins of the 16 new flops. Comparing by structure had marked
73,318 gates.

::

    changed endpoints 832
    new registers 16
    copied gates 56           (24 and2_1, 16 inv_1, 15 xnor2_1, 1 xor2_1)
    buffer trees moved to a new entry 120
    endpoints served by those trees 590

The 1.0 layout drives the ``A_BIST_DIN`` pins through buffer and inverter
trees with hold delay cells. Where a tree serves changed pins alone it was
kept, and only its entry moved to the net of the value it must now carry.
The gates of the new cone were cloned per collar, because the resynthesized
netlist shares one AND gate across all eight banks, which would have pulled a
4 mm wire through the finished layout.

.. table:: ECO stages (``build/eco1/pnr``)
   :widths: 22 78

   =============== ==========================================================
   Stage           Result
   =============== ==========================================================
   1_patch         197 cells added (16 flops, 56 gates, 125 load-repair
                   buffers), 16 gates removed (the AND that fed each
                   ``read_sampled``), 2,138 filler cells taken out around the
                   new cells and their loads, every other cell locked
   2_route         280 nets rerouted incrementally, 0 router violations, no
                   slew, capacitance or fanout violator
   final           hold missed by up to 0.30 ns at 42 endpoints, the new
                   ``A_BIST_DIN`` entries, whose old path ran through hold
                   delay cells; hold repair added 147 buffers and no cell was
                   resized or moved; 0 router violations; fill put back
   =============== ==========================================================

The first trial let the load and hold repairs run with the 1.0 cells free,
and they moved 70 neighbouring cells by up to 4 um to make room, which the
frozen check of placement caught. Every 1.0 cell is now locked through both
repairs.

.. table:: Worst slack of the ECO layout, the flow's own extraction (ns)
   :widths: 20 20 20 20 20

   ============ ========= ========= ========= =========
   Scene        Setup 1.0 Setup 1.1 Hold 1.0  Hold 1.1
   ============ ========= ========= ========= =========
   slow         0.29      0.29      0.22      0.22
   fast         1.30      1.30      0.07      0.07
   shift slow   0.73      0.73      0.22      0.22
   shift fast   1.30      1.30      0.05      0.05
   capture fast 2.98      2.97      0.07      0.07
   ============ ========= ========= ========= =========

Checks before the whole run
---------------------------

On the ECO layout of these stages the sign-off command's frozen check passed
7 of 7 against the 1.0 routed DEF, with the except list of 16 added flops and
16 removed gates. On the first trial's layout (70 cells moved) slack passed
99 of 99, electrical 46 of 46, routing 6 of 6, structure, placement and
antenna. The whole run of ``2026-12-23-release-1.1.rst`` repeated these on the
final layout, and its faults check planted the six faults of the
configuration in the patched copy: each failed the bench's BIST run, or, for
the unreset parser, the four-state power-up run (6 of 6).

Mutants
-------

The draw on the patched RTL (``--only mutants``, 1,008 s) caught 25 of 30,
and 18 of 20 in control logic.

.. table:: Survivors of the 1.1 draw
   :widths: 10 45 45

   ======== ============================================= ===========================================
   Number   Mutant                                        1.0
   ======== ============================================= ===========================================
   2        ``read_due`` of bank 7 never reset            new; ``bist_rst_n`` leaves its synchronizer
                                                          two edges after release, and each edge in
                                                          reset loads ``read_due`` from the reset
                                                          operation register, so no port shows it
   7        bit 3 of ``pass_stage[8]``                     survivor 7, the same reason
   17       ``slot_valid`` never reset                     survivor 16, the same reason
   21       bank 1 port allow bit stuck at 1               survivor 21, the same reason
   23       bit 10 of the rotator weight sum               survivor 23, proved equivalent below
   93       ``ds_complete`` never reset (control)          survivor 93
   97       loader ``row[3]`` stuck at 1 in the prologue  new in the control draw; ``row`` is cleared
            (control)                                     on the edge that raises ``running``, and
                                                          no output uses it in the prologue
                                                          (``2026-12-24-mutants-retry.rst``)
   ======== ============================================= ===========================================

Control mutants 95 and 111 are not in the 1.1 draw, which comes from each
expression's text and moved with the collar's. The faults that stand for them,
``eco1_write_enable_stuck`` and ``eco1_collar_enable_stuck``, fail the bench
on the patched copy, and the planned change was simulated against both by the
review (R20, R22). Survivor 19 of 1.0 (a store's port allow bit) was not drawn
again.

Survivor 23 is equivalent: the added constant 16384 has no bit below 14, so
bit 10 of the sum never reaches ``sum_q[31:15]``. The sign-off command's proof
of it did not finish, nor did it in a mutant run with ``patience = 10`` in
place of 3 (a trial configuration, not committed, 25 of 30 again). ``make mutant-proof`` synthesizes the mutated
``complex_multiplier`` from a patched copy and proves it with the equivalence
checker against the reference of the unchanged RTL, with ``scan_en`` at 0:
EQUIVALENT (exit 0) in about 5 s, decided, with its certificate accepted.
``make mutant-proof-control`` runs the same check on bit 15 of the same sum,
which does reach the output, and the checker reports NOT-EQUIVALENT with a
differing trace at ``product[0]``. The mutant row of ``signoff/pending`` for
1.1 therefore starts with 'tool:' and names this proof as the check standing
in. Counting 23 as proved, 25 of the other 29 are caught (86%, against 85%).

Release 1.1 mutant check run again
==================================

The one open item of release 1.1 is the mutant check, held in
``signoff/pending`` as a ``tool:`` row because the sign-off command's own
proof of survivor 23 does not finish. The check was run again alone on the
patched copy of ``c3cdd3b`` (the same sources as ``ca9034e``), with the
sign-off command at version 1.6d:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants

It took 386 s on a machine of 15 cores and gave the same draw and verdicts as
the ``make signoff`` run of the release clone (lines of its log, with the
paths shortened and wrapped):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 386 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent, 2 set aside)
           note: survivor 23 (all): complex_multiplier.sv:35: bit 10 of
           'product_iq + product_qi' inverted in
           'product_iq + product_qi + 32'sd16384'

The command's proof of mutant 23 is an equivalence proof of the miter under a
processor-time limit of 20 s (``prlimit --cpu=20`` in its
``proofs/proof23.log.cmd``), and its log is empty, so the proof was stopped
before any result. The control draw caught 19 of 20. Survivors 2, 7, 17 and
21 of the full draw, and 93 of the control draw, are the same mutants as in
``2026-12-24-release-1.1c.rst``.

Nothing changed in the design, the benches or the draw. The pending row
stands as a tool item, and ``make mutant-proof`` still stands in for the
proof of survivor 23.

Third run, later the same day
-----------------------------

The check was run once more, on the same patched copy (work tree at
``fc3a6e3``, whose sources equal ``ca9034e``'s), with the sign-off command
still at version 1.6d, on eight cores and into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry2

It took 484 s and again ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught, with the same survivors (2, 7, 17, 21 and 23 of the full draw, 93 of
the control draw) and the same mutants set aside (4 and 24, 97 and 105). The
first four columns of its ``mutants.csv`` equal those of the ``make signoff``
run of the release clone; against the release run (``signoff run
--release``) they differ in one row, mutant 97, set aside here and a survivor
there (see the thirteenth run below).
``proofs/proof23.log`` is again empty under the same 20 s processor-time
limit, so the command's proof of survivor 23 is still undecided, and the
pending row stays a tool item.

Proof time limit and ``patience``
---------------------------------

The sign-off command's help says that ``patience`` multiplies every tool's
time-out. To find out whether it also lengthens the proofs, a trial
configuration, equal to ``signoff/pandeirox_mbd_eco1.toml`` but with
``patience = 30`` in place of 3, was run with ``--only mutants -j 8`` into a
folder of its own (the sign-off command still at version 1.6d, work tree at
``ccdee14``). After about nine minutes, 70 proof command lines had been
written in its ``mutants/proofs`` folder, and every one held the same limit
of 20 s of processor time (``prlimit --cpu=20``) as the runs with
``patience = 3``. The run was then stopped before any verdict, and the trial
configuration was not committed. The proof limit is therefore fixed in the
command and no setting of the configuration reaches it, so the pending row
stays a tool item.

Fourth run, a later session
---------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``a525236``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry3

It took 479 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught, with the same survivors (2, 7, 17, 21 and 23 of the full draw, 93 of
the control draw) and the same mutants set aside (4 and 24, 97 and 105). The
first four columns of its ``mutants.csv`` equal those of the third run.
``proofs/proof23.log`` is empty again, under the same limit of 20 s of
processor time in ``proofs/proof23.log.cmd``, so the command's proof of
survivor 23 is still undecided and the pending row stays a tool item.

Fifth run, a later session
--------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``7f5abff``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry4

It took 404 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). The first four columns of
its ``mutants.csv`` equal those of the fourth run. ``proofs/proof23.log`` is
empty again, under the same limit of 20 s of processor time in
``proofs/proof23.log.cmd``, so the command's proof of survivor 23 is still
undecided and the pending row stays a tool item.

Sixth run, a later session
--------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``fa258ee``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry5

It took 494 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). The first three columns of
its ``mutants.csv`` (number, draw, verdict) equal those of the fifth run; in
the fourth column, the run that caught the mutant, mutants 31 and 103 are
caught by ``test=bist`` where the fifth run names ``test=tap``; both are
caught in both runs. ``proofs/proof23.log`` is empty again, under the same
limit of 20 s of processor time in ``proofs/proof23.log.cmd``, so the
command's proof of survivor 23 is still undecided and the pending row stays
a tool item.

Seventh run, a later session
----------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``360512c``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry6

It took 454 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). Its ``mutants.csv`` is
byte for byte the same as the sixth run's, all four columns.
``proofs/proof23.log`` is empty again, under the same limit of 20 s of
processor time in ``proofs/proof23.log.cmd``, so the command's proof of
survivor 23 is still undecided and the pending row stays a tool item.

Eighth run, a later session
---------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``1e9d022``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry7

It took 468 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). The first three columns of
its ``mutants.csv`` equal those of the seventh run; in the fourth column,
mutants 31 and 103 are caught by ``test=tap`` where the seventh run names
``test=bist``, as between the fifth and sixth runs; both are caught in both
runs. ``proofs/proof23.log`` is empty again, under the same limit of 20 s of
processor time in ``proofs/proof23.log.cmd``, so the command's proof of
survivor 23 is still undecided and the pending row stays a tool item.

Ninth run, a later session
--------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``c15b079``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry8

It took 505 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). Its ``mutants.csv`` is
byte for byte the same as the seventh run's; against the eighth run it
differs only in the fourth column for mutants 31 and 103 (``test=bist``
here, ``test=tap`` there), both caught in both runs.
``proofs/proof23.log`` is empty again, under the same limit of 20 s of
processor time in ``proofs/proof23.log.cmd``, so the command's proof of
survivor 23 is still undecided and the pending row stays a tool item.

Tenth run, a later session
--------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``396fd95``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry9

It took 487 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). Against the ninth run, the
first three and the fifth columns of its ``mutants.csv`` are the same; the
fourth column, the test that caught the mutant, names ``test=workload`` for
26 mutants where the ninth run names ``test=stress,case=malformed,seed=2``.
All 26 are caught in both runs. In the clean bench of this run
(``mutants/bench0``) the workload test took 0.382 s of wall time against
0.426 s for the malformed stress test, where in the ninth run it was 0.332 s
against 0.271 s, so the order in which the command tries the tests appears to
follow these times; this was read from the logs, not from the command's
source. ``proofs/proof23.log`` is empty again, under the same limit of 20 s
of processor time in ``proofs/proof23.log.cmd``, so the command's proof of
survivor 23 is still undecided and the pending row stays a tool item.

Eleventh run, a later session
-----------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``6ad18b0``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry10

It took 531 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). Against the tenth run, the
first three and the fifth columns of its ``mutants.csv`` are the same; the
fourth column, the test that caught the mutant, differs for 28 mutants, all
caught in both runs: 26 name ``test=stress,case=malformed,seed=2`` where the
tenth run names ``test=workload`` (as in the ninth run), and mutants 31 and
103 name ``test=tap`` where the tenth run names ``test=bist``. In the clean
bench of this run the workload test took 0.596 s of wall time against 0.536 s
for the malformed stress test, and the TAP test 0.032 s against 0.071 s for
the BIST test, which again fits the reading above that the faster test is
named; this was read from the logs, not from the command's source.
``proofs/proof23.log`` is empty again, under the same limit of 20 s of
processor time in ``proofs/proof23.log.cmd``, so the command's proof of
survivor 23 is still undecided and the pending row stays a tool item.

Twelfth run, a later session
----------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``c554778``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry11

It took 523 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught (mutant 5 proved equivalent by the command, as before), with the same
survivors (2, 7, 17, 21 and 23 of the full draw, 93 of the control draw) and
the same mutants set aside (4 and 24, 97 and 105). Against the eleventh run,
all five columns of its ``mutants.csv`` are the same, the catching test's
name included, for all 55 rows (compared field by field with a short Python
script reading both files). ``proofs/proof23.log`` is empty again, under the
same limit of 20 s of processor time in ``proofs/proof23.log.cmd``, so the
command's proof of survivor 23 is still undecided and the pending row stays a
tool item.

Thirteenth run, a later session
-------------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``178a44f``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry12

It took 573 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught in the full draw (mutant 5 proved equivalent by the command, as
before), with the same survivors (2, 7, 17, 21 and 23) and the same mutants
set aside (4 and 24). ``proofs/proof23.log`` is empty again, under the same
limit of 20 s of processor time in ``proofs/proof23.log.cmd``, so the
command's proof of survivor 23 is still undecided and the pending row stays a
tool item.

The control draw differs: it passed at 18 of 20 caught (90%, at least 70%)
with survivors 93 and 97 and only 105 set aside, where the twelfth run had
19 of 20, survivor 93, and 97 and 105 set aside. Against the twelfth run,
three rows of ``mutants.csv`` differ (compared field by field with a short
Python script reading both files): mutant 97 is ``survived`` here and ``set
aside`` there, and mutants 31 and 103 name ``test=bist`` here and
``test=tap`` there, both caught in both runs.

Mutant 97 holds bit 3 of the grid loader's ``row`` at 1 on the branch that
keeps ``row`` during the prologue (``grid_loader.sv`` line 65). The
command's log of the proof that would set it aside, ``proofs/spread97.log``,
stops at 16.48 s of its own time count without a result, under the same limit
of 20 s of processor time (``proofs/spread97.log.cmd``). In the third to
twelfth runs, whose folders are still on the machine, the same proof ended
``Property proved`` after 11.51 s to 17.37 s, so it lies close to that
limit, and on this run it did not finish.

Mutant 97 changes no port, which is its written reason: the search control
issues ``load_start`` only from its idle state, which it reaches only after
the loader's ``done``, one edge after ``running`` fell, so ``running`` is 0
throughout every prologue (both share the core reset). ``row`` reaches the
loader's outputs only through ``select_row`` and ``select_used``, which are
taken into ``load_row`` and ``load_data`` and into the scale bits only while
``select_valid``, the registered ``running``, is 1; and the last prologue
cycle sets ``row`` to 0 on the same edge that raises ``running``. The
mutated bit is therefore cleared before any output uses ``row``. No test at
the ports can catch it, so no better test was written; this reason was
worked from the RTL and was not proved by a tool.

The release run of ``ca9034e`` (``signoff run --release``,
``2026-12-24-release-1.1c.rst``) had the same outcome for mutant 97: its
``spread97.log`` stops at 16.68 s without a result and its control draw
passed at 18 of 20 with survivors 93 and 97. That record gave the control
survivors of the ``make signoff`` run only, and the first and third runs above
compared with that run; both records now say so.

Fourteenth run, a later session
-------------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``0f18614``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry13

It took 584 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught in the full draw (mutant 5 proved equivalent by the command, as
before), with the same survivors (2, 7, 17, 21 and 23) and the same mutants
set aside (4 and 24). ``proofs/proof23.log`` is empty again, under the same
limit of 20 s of processor time in ``proofs/proof23.log.cmd``, so the
command's proof of survivor 23 is still undecided and the pending row stays a
tool item.

The control draw is as in the thirteenth run: 18 of 20 caught (90%, at least
70%), survivors 93 and 97, and 105 set aside. ``proofs/spread97.log`` stops
again without a result, at 16.28 s of its own time count, under the same limit
of 20 s of processor time. Against the thirteenth run, the ``number``,
``draw``, ``verdict`` and ``change`` columns of ``mutants.csv`` are the same
for all 54 rows (compared field by field with a short Python script reading
both files); only the catching test's name differs, for 29 caught mutants:
27 name ``test=malformed`` here where the thirteenth run names
``test=stress,case=malformed,seed=2``, and mutants 31 and 103 name
``test=tap`` here where it names ``test=bist``.

Fifteenth run, a later session
------------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``24fc3d4``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry14

It took 601 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught in the full draw (mutant 5 proved equivalent by the command, as
before), with the same survivors (2, 7, 17, 21 and 23) and the same mutants
set aside (4 and 24). ``proofs/proof23.log`` is empty again, under the same
limit of 20 s of processor time in ``proofs/proof23.log.cmd``, so the
command's proof of survivor 23 is still undecided and the pending row stays a
tool item.

In the control draw the command's proof that sets mutant 97 aside finished
this time: ``proofs/spread97.log`` ends ``Property proved`` at 16.57 s, under
the same limit of 20 s of processor time. Mutant 97 was therefore set aside
with 105, and mutant 111 was drawn in its place and caught by ``test=bist``;
it holds ``bist_men`` of store collar 6 at 0, the production test escape of
release 1.0 that the ECO closes. The control draw passed at 19 of 20 (95%, at
least 70%), with survivor 93 alone. Against the twelfth and eleventh runs
(``build/signoff-mutants-retry11`` and ``retry10``), all five columns of
``mutants.csv`` are the same for all 55 rows, compared field by field with a
short Python script reading the files. Against the fourteenth run, mutant 97
changes from ``survived`` to ``set aside`` and row 111 is added; the other
columns differ only in the catching test's name, for the same 29 mutants as
listed there, each back to the name that the twelfth run gave.

Across the fifteen runs the full draw, its verdicts and the empty proof of
survivor 23 have not changed; only the control draw's mutant 97 depends on
whether its set-aside proof ends inside the 20 s limit. Of the runs whose
proof logs are still on the machine, it ended inside the limit in the third
to twelfth runs and in this one, and did not in the release run of
``ca9034e`` and the thirteenth and fourteenth runs.

Sixteenth run, a later session
------------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``d7e408a``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry15

It took 497 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught in the full draw (mutant 5 proved equivalent by the command, as
before), with the same survivors (2, 7, 17, 21 and 23) and the same mutants
set aside (4 and 24). ``proofs/proof23.log`` is empty again (0 bytes), under
the same limit of 20 s of processor time, so the command's proof of survivor
23 is still undecided and the pending row stays a tool item.

In the control draw the command's proof that sets mutant 97 aside stopped
again: ``proofs/spread97.log`` ends at 16.56 s without a verdict, so mutant
97 counts as a survivor, mutant 111 is not drawn, and the control draw passed
at 18 of 20 (90%, at least 70%) with survivors 93 and 97. Compared field by
field with a short Python script reading ``mutants.csv``: against the
thirteenth run (``build/signoff-mutants-retry12``) all 54 rows are the same
but for the catching test's name of mutants 31 and 103 (``test=tap`` here,
``test=bist`` there); against the fourteenth run the catching test's name
differs for 27 mutants and nothing else; against the fifteenth run mutant 97
changes from ``set aside`` to ``survived`` and row 111 is missing.

Across the sixteen runs the full draw, its verdicts and the empty proof of
survivor 23 have not changed; only the control draw's mutant 97 depends on
whether its set-aside proof ends inside the 20 s limit. Of the runs whose
proof logs are still on the machine, it ended inside the limit in the third
to twelfth runs and in the fifteenth, and did not in the release run of
``ca9034e`` and the thirteenth, fourteenth and sixteenth runs.

Seventeenth run, a later session
--------------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``78fd99f``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry16

It took 494 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught in the full draw (mutant 5 proved equivalent by the command, as
before), with the same survivors (2, 7, 17, 21 and 23) and the same mutants
set aside (4 and 24). ``proofs/proof23.log`` is empty again (0 bytes), under
the same limit of 20 s of processor time, so the command's proof of survivor
23 is still undecided and the pending row stays a tool item.

In the control draw the command's proof that sets mutant 97 aside stopped
again: ``proofs/spread97.log`` ends at 16.75 s without a verdict, so mutant
97 counts as a survivor, mutant 111 is not drawn, and the control draw passed
at 18 of 20 (90%, at least 70%) with survivors 93 and 97. Compared field by
field with a short Python script reading ``mutants.csv``: against the
fourteenth run (``build/signoff-mutants-retry13``) all 54 rows are the same
but for the catching test's name of mutants 31 and 103 (``test=bist`` here,
``test=tap`` there); against the thirteenth run the catching test's name
differs for 27 mutants and nothing else; against the sixteenth run it differs
for those 29 mutants and nothing else; against the fifteenth run mutant 97
changes from ``set aside`` to ``survived`` and row 111 is missing.

Across the seventeen runs the full draw, its verdicts and the empty proof of
survivor 23 have not changed; only the control draw's mutant 97 depends on
whether its set-aside proof ends inside the 20 s limit. Of the runs whose
proof logs are still on the machine, it ended inside the limit in the third
to twelfth runs and in the fifteenth, and did not in the release run of
``ca9034e`` and the thirteenth, fourteenth, sixteenth and seventeenth runs.

Eighteenth run, a later session
-------------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``4d0680d``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry17

It took 510 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught in the full draw (mutant 5 proved equivalent by the command, as
before), with the same survivors (2, 7, 17, 21 and 23) and the same mutants
set aside (4 and 24). ``proofs/proof23.log`` is empty again (0 bytes), under
the same limit of 20 s of processor time, so the command's proof of survivor
23 is still undecided and the pending row stays a tool item.

In the control draw the command's proof that sets mutant 97 aside stopped
again: ``proofs/spread97.log`` ends at 17.20 s without a verdict, so mutant
97 counts as a survivor, mutant 111 is not drawn, and the control draw passed
at 18 of 20 (90%, at least 70%) with survivors 93 and 97. Compared field by
field with a short Python script reading ``mutants.csv``, every verdict is
the same as in the seventeenth run, and the only column that differs is the
name of the test that the command reports as catching a mutant: for 26
caught mutants (16 of the full draw, 10 of the control draw) this run names
``test=workload``, where every earlier run whose table is kept names a
stress case of malformed input (``test=stress,case=malformed,seed=2`` or
``test=malformed``). Against the sixteenth run
(``build/signoff-mutants-retry15``) those 26 names are the only difference;
against the seventeenth run the catching test's name also differs for
mutants 31 and 103 (``test=tap`` here, ``test=bist`` there) and for one more
mutant, 29 in all; against the fifteenth run mutant 97 also changes from
``set aside`` to ``survived`` and row 111 is missing. The command names one
catching test for each caught mutant; the set of caught mutants is the same
in all these runs.

Across the eighteen runs the full draw, its verdicts and the empty proof of
survivor 23 have not changed; only the control draw's mutant 97 depends on
whether its set-aside proof ends inside the 20 s limit. Of the runs whose
proof logs are still on the machine, it ended inside the limit in the third
to twelfth runs and in the fifteenth, and did not in the release run of
``ca9034e`` and the thirteenth, fourteenth, sixteenth, seventeenth and
eighteenth runs.

Nineteenth run, a later session
-------------------------------

The check was run once more, with the sign-off command still at version 1.6d
(its files unchanged since the runs above), on the same patched copy (work
tree at ``93beaff``, whose sources equal ``ca9034e``'s), on eight cores and
into a folder of its own:

.. code-block:: text

   signoff run signoff/pandeirox_mbd_eco1.toml --only mutants -j 8 --out build/signoff-mutants-retry18

It took 605 s and ended ``OPEN mutants 1 of 2 items passed``, 25 of 30
caught in the full draw (mutant 5 proved equivalent by the command, as
before), with the same survivors (2, 7, 17, 21 and 23) and the same mutants
set aside (4 and 24). ``proofs/proof23.log`` is empty again (0 bytes), under
the same limit of 20 s of processor time, so the command's proof of survivor
23 is still undecided and the pending row stays a tool item.

In the control draw the command's proof that sets mutant 97 aside stopped
again: ``proofs/spread97.log`` ends at 14.68 s without a verdict, so mutant
97 counts as a survivor, mutant 111 is not drawn, and the control draw passed
at 18 of 20 (90%, at least 70%) with survivors 93 and 97. This run's
``mutants.csv`` is byte for byte the same as the sixteenth run's
(``build/signoff-mutants-retry15``), checked with ``cmp``. Compared field by
field with a short Python script, every verdict is the same as in the
eighteenth run (``build/signoff-mutants-retry17``), and only the name of the
catching test differs, for the same 26 caught mutants: this run names
``test=stress,case=malformed,seed=2`` again where the eighteenth named
``test=workload``. Against the seventeenth run the catching test's name
differs for 29 mutants and nothing else; against the fifteenth run mutant 97
changes from ``set aside`` to ``survived`` and row 111 is missing.

Across the nineteen runs the full draw, its verdicts and the empty proof of
survivor 23 have not changed; only the control draw's mutant 97 depends on
whether its set-aside proof ends inside the 20 s limit. Of the runs whose
proof logs are still on the machine, it ended inside the limit in the third
to twelfth runs and in the fifteenth, and did not in the release run of
``ca9034e`` and the thirteenth, fourteenth and sixteenth to nineteenth runs.

Release 1.2, a later session
----------------------------

The pending row was tried again through the release 1.2 configuration,
whose patched copy adds the TAP patch to the 1.1 copy, on a new machine of
the same kind, with the sign-off command still at version 1.6d
(``runs/2026-12-25-release-1.2.rst``). The mutant check run alone on the
working tree (``signoff run signoff/pandeirox_mbd_eco2.toml --only mutants
-j 6``, 776 s) and the ``make signoff`` runs of the clean checkout drew the
same 30 and 20 mutants with the same verdicts as the 1.1 runs in which 97's
proof finished: survivors 2, 7, 17, 21 and 23, set aside 4 and 24, 5
equivalent, control 19 of 20 with survivor 93 and 97 and 105 set aside; in
each of these runs, the release run of the clean checkout among them, the
command reported 97 and 105 as "set aside by rule, without proof".
``proofs/proof23.log`` was empty in each of them, so the 1.1 row stands as a
tool item, and the 1.2 configuration has its own row with the same reason.
The 1.1 configuration's check was not run again in that session.

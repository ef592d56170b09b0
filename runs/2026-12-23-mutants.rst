Mutants of the frozen RTL
=========================

The mutant draw on the RTL frozen at ``a169319`` is the same as on
``8a7b6a3``. It caught 24 of 30 (80%) against the 85% bar, and 17 of 20 in
control logic against 70%. The run was repeated on this machine with
``signoff run -j 6 --only mutants`` (870 s) and gave the same numbering and
verdicts. Bench cases were then aimed at the four survivors that the earlier
record left for them, and at the two port allow bits.

.. table:: Mutant draw on ``a169319``
   :widths: 40 20 20 20

   ====================================== ========= ========= ========
   Run                                    All       Control   Verdict
   ====================================== ========= ========= ========
   whole run at the freeze                24 of 30  17 of 20  open
   after the lone-scale datasets          25 of 30  17 of 20  open
   ====================================== ========= ========= ========

The second row is a mutant run of the bench at ``cb90d6a`` in a copy of the
repository (873 s). The whole sign-off run of ``make signoff`` repeats it
(``2026-12-23-make-signoff.rst``).

Loader scale detection
----------------------

Survivor 12 held the term ``group_data[16*v+15] ^ group_data[16*v+14]`` of
``group_big2`` at 0 (``rtl/grid_loader.sv``, line 227). No case drove a loader
group word beyond 2^14 alone, so another term always set the same shift.
The full-scale case now ends with 16 single-period datasets under one
configuration. Each holds exactly one visibility beyond 2^14, in I for the
first eight and in Q for the rest, on each of the eight bin positions of a
loader group. The generator (``model/gen_cases.py``) stops unless that value
alone gives the first shift of 2. With the mutant the edges run fails::

    check failed at cycle 146823: out_data: result 5 word 2, expected 0x1c080379, seen 0x1c090379

The case grew from 1,040 to 5,164 beats, and the edges run from 0.87 s to
3.23 s. The 12 runs together take 12.0 s, against 9.3 s before.

Survivors that no port shows
----------------------------

The other five change no port under the interface specification. Each
reason below was read from the RTL. The design and the draw were left as
they are.

.. table:: Survivors of the draw on ``a169319``
   :widths: 30 70

   ======================================== ============================================================
   Mutant                                   Why no port shows it
   ======================================== ============================================================
   7, write address reads ``pass_stage[0]`` ``pass`` changes only on ``start`` or at step
   in place of ``pass_stage[8]``            ``ISSUES+GAP-1`` (``rtl/pass_sequencer.sv``, lines 59 to 67).
   (``rtl/pass_sequencer.sv``, line 219)    A write belongs to the issue nine cycles earlier, and the
                                            last issue of a pass comes 11 cycles before the pass changes,
                                            while ``start`` waits until no issue is in flight. The two
                                            entries are therefore equal whenever a write is valid, and
                                            otherwise the address reaches only ``slot_addr``, which is
                                            used together with ``slot_valid`` alone.
   16, ``slot_valid`` without reset         It is loaded from ``load_valid | write_valid`` at every edge
   (``rtl/write_crossbar.sv``, line 79)     (lines 55 to 66), and both are cleared by the core reset. A
                                            reset lasts at least 16 ``clk`` cycles, and the synchronizer
                                            and the mode-exit hold add two edges, so a stale value is
                                            flushed before release. During the reset the bank enables
                                            and ``slot_last`` are held low. Only test mode skips the
                                            synchronizer, and it holds the functional macro port off.
   19 and 21, port allow bit held at 1      The allow bit is low while ``men`` can rise only in test mode.
   (``u_store3``, ``u_bank1``)              The core is reset on the exit, and every word is written again
                                            before it is read: the loader writes all 4,096 bank words
                                            before pass 0, it reads only store rows of a dataset written
                                            after the exit, and BIST writes every address first. The read
                                            data registers hold in test mode. The white-box ``observe``
                                            run of ``make probes`` sees both, and does not count.
   23, bit 10 of the rotator weight sum     The constant 16384 has no bit below 14, so no carry reaches
   inverted (``rtl/complex_multiplier.sv``, bit 14, and ``sum_q[31:15]`` never depends on bit 10. The
   line 35)                                 mutant is equivalent, but the sign-off proof did not finish
                                            within its time, so it counts as a survivor.
   ======================================== ============================================================

The draw therefore stays at 25 of 30 with port tests, one short of the bar.
This is the third attempt at these survivors, after the reset sweeps and edge
cases of ``2026-12-22-mutants.rst`` and the probe runs of the review cases.
The row in ``signoff/pending`` keeps the figure and these reasons.

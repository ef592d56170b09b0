Mutants
=======

The mutant check (``make mutants``) draws 30 mutants over all modules and 20
more in control logic, and runs the eleven bench runs against each.

.. table:: Mutants caught
   :widths: 40 20 20 20

   ====================================== ========= ========= ========
   Run                                    All       Control   Verdict
   ====================================== ========= ========= ========
   first, RTL at ``670c7f9``              24 of 30  passed    fail
   clean clone at ``2d248ac``             26 of 30  17 of 20  pass
   whole sign-off run, RTL ``9194e2b``    25 of 30  17 of 20  fail
   after the collar fix, ``7a44cf5``      26 of 30  16 of 20  pass
   ====================================== ========= ========= ========

The first run took five minutes and the second, in a clean clone as CI runs
it, 633 s at four jobs on a loaded machine. The collar change of ``9194e2b``
moved the draw, and the new survivor held ``A_BIST_EN`` low in bist mode while
every run passed: a BIST run that never reached the macros' BIST port read as
a pass. That was a test escape in the design, mended in ``480b2c9`` (a read
off the port now counts as a mismatch), after which the same draw was caught
again. Between them the bench gained the
edge and saturation cases and its reset sweeps. The survivors of the passing
run and the reason each is still alive:

.. table:: Survivors
   :widths: 35 65

   ========================================= ================================================
   Mutant                                    Why no run fails
   ========================================= ================================================
   loader scale detection (big2 stuck at 0)  no case drives the loader's data above 2^14
                                             except one that the scale bits tolerate; a case
                                             aimed at it is needed
   rotation rounding bit                     changes a weight by one LSB at rare points, lost
                                             in the channel average; a case aimed at it is
                                             needed
   ``ds_complete``, ``slot_valid``           left without reset; a 16-cycle reset clocks
                                             both clear before the ports can see them
   BIST collar enables                       show only with a faulty memory, which the bench
                                             cannot make
   write address reads ``pass_stage[0]``     the pass number is held through the 10-cycle
   in place of ``pass_stage[8]``             drain, so both stages hold the same pass
                                             whenever a write is valid; this reading is
                                             by inspection, the tool's proof did not end
   ========================================= ================================================

The survivors are listed here as weaknesses of the bench. None was removed by
changing the design.

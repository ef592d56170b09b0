Bank request registers and the RTL comparison
=============================================

The whole sign-off run of ``2026-12-22-signoff.rst`` failed its RTL comparison
on 32 registers and 24 macro inputs, although the synthesized netlist was
proved equal to the RTL::

    registers: 32 of 10800 registers' next states differ from the RTL:
      u_engine.u_banks.g_bank[0].read_pending, ... and 27 more
    macros: 24 of 3504 macro inputs differ from the RTL:
      u_engine.u_banks.u_bank7.u_macro/A_MEN, ...

Every register named was one of the bank request flops (``men``, ``wen`` and
``ren`` of each bank) or the read-pending flop fed by them, and the macro
inputs were the same three pins of each bank. The request flops were declared
as unpacked arrays of single bits (``logic men [8]``). The comparison pairs
registers by name, and the element order of a flattened unpacked array is not
the same in the synthesized names and in the RTL reader's, so bank 0's flop was
compared with bank 7's. The design was not at fault.

The three arrays became packed vectors (``logic [7:0] men``), with every index
unchanged. A layout built from that RTL (the flow of the previous run, in a
scratch build) then passed the comparison::

    PASS  equiv        6 of 6 items passed
    FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row pandeirox_mbd:rtl:*

so the pending row was removed. Of 35,836 compare points, 1,206 (the lane
multipliers' partial products, which synthesis restructures) rest on 20,000
random cycles rather than a proof, as the check notes. No ``[[retimed]]``
entry was needed. The crossing check of the same trial failed because the core
reset synchronizer, changed in the same commit, was still on a chain; see
``2026-12-23-review-cases.rst``.

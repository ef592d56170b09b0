Cases from the second reading of the plan
=========================================

Six cases were worked through the plan after the first layout (design review
R14 to R19). Each got a directed test, run on the RTL as it stood, and a fix
where it failed. The bench runs are those of ``design.json`` (16 of 16 items
pass, commit ``7f22772``), and the runs that reach inside the design are
``make probes``.

.. table:: Cases
   :widths: 8 30 30 32

   ===== ============================ ============================ ================================
   Item  Before                       Fix                          After
   ===== ============================ ============================ ================================
   R14   already held: the loader     none; the release rule is    ``config_copy``: dataset 2 fills
         latches the copy at load     written down                 cycles T0+6,468 to T0+11,607,
         start                                                     the first result word is taken
                                                                   at T0+14,524, all words exact
   R15   no scan path reached the     ``pin_parity`` and           ``observe``: stuck bank 3
         macro inputs or the          ``bypass_select`` scan       ``A_ADDR[8]`` gives parity 1 for
         read side of the bypass      flops                        0, stuck store 2 ``A_DIN[9]``
                                                                   0 for 1
   R16   a short between data bits    striped background           ``bist_short_read`` and
         4 and 5 passed BIST (fail                                 ``bist_short_write``: fail bits
         bits 0x0000)                                              0x0020 and 0x4000 as expected
   R17   results resumed after BIST   core reset cleared by        ``modes``: three exits, each
         on destroyed data            either mode bit              followed by an exact result with
                                                                   sequence 0
   R18   the held beat was parsed as  ``in_first``                 ``reset_in_packet`` passes; on
         a header: word 0 0xa5000102                               the old parser it fails
         for 0xa5000002
   R19   already held                 none                         ``tap`` and ``modes``
   ===== ============================ ============================ ================================

Each new check was seen to fail on a bad design in a scratch copy: the old
collar for the shorts, ``core_hold`` tied low for the exits (``in_ready`` 1
while the core must be in reset), a loader that takes the copy in every cycle
for R14 (word 0 0xa5000207 for 0xa5000007), ``addr[8]`` left out of the parity
and the bypass select ignored for R15, and the old parser for R18.

The core reset synchronizer now has logic on its first stage, so it must stay
off the chains. A trial layout that still scanned it failed the crossing
check::

    reset/rst_n: in mode bist, stage 1 of 2 (u_test_control.u_core_reset_sync.stage1)
    must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_1

and the flow now keeps it plain, like the mode-bit synchronizers.

Left open: ``A_MEN`` behind the macro's enable gate is held low in
``test_mode`` and ``A_DOUT`` into the read-data registers is never captured in
capture, so both rest on the functional tests. A hold buffer placed between a
parity tap and its macro pin would lie outside the observed net. The framing
change adds a cycle to the error count's path (each beat's increment is
registered), which the bench passes; a synthesis of the ingress alone gave
-0.63 ns on that path before the change. A scan session on the netlist with
chains loads the BIST controller, so the specification asks for ``trst_n``
after scan, and the bench does so.


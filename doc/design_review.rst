Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it, and a second reading of the plan gave
R14 to R19. The BIST change of release 1.1 was reviewed before its patch was
written, against the requirements, the specification and the planned change,
which gave R20 to R29. Its cases without a fault were a BIST start, wait and
status read on good macros (5,181 cycles, the 256-word macros skipping the
upper addresses), scan shift and capture across the collar (no new enable path,
and no macro output reaches a scan flop), and the mode exits with the port
sequencer's quiet cycles (the first read comes 512 operations into a run, and an
interrupted run still sets every fail bit). Each finding below gives the
failing case, its severity, the fix now in :doc:`spec`, and the test or run in
this repository that covers it. Bench runs are named by their plusargs, as in
``design.json``. Items marked open have no fix in the layout yet, and are
listed among the open items of :doc:`integration`. R30 was not found by the
review but by the project's chain check on the first ECO layout. R31, and the
stopped-``tck`` case of R19, were found after release 1.1 by reading the TAP
against IEEE 1149.1, and are fixed by release 1.2.

.. table:: Findings
   :widths: 5 22 8 25 40

   ==== ============================== ======== ============================== ==========================================
   #    Failing case                   Severity Fix                            Test or run
   ==== ============================== ======== ============================== ==========================================
   R1   A read-to-write distance of 8  serious  second write-crossbar          ``make model``: the schedule check passes
        edges is even: group g-8 is             register, 10-stage loop,       by edge distance at both lane counts and
        written into the coset that             distance 9 edges               fails at ``--distance 8`` (1,016 conflicts
        group g reads                                                          in every pass); the bank assertion in
                                                                               ``bank_array`` is live in every bench run
   R2   A plain binary group counter   serious  counter upper bits mapped to   ``make model``: fails with
        keeps the coset at carries              vectors inside the group's     ``--counter binary`` (6,999 conflicts at
                                                span (``w2 ^ r2``)             four lanes); same bank assertion
   R3   Dataset N is loaded while      serious  pending and active sets,       ``+test=config_change``: a configuration
        N+1's configuration arrives,            slots and P copied beside the  between datasets and one after period 5
        so N is searched with the               store half                     of the middle dataset, every result
        wrong slots                                                            against the model
   R4   Two lanes issuing a group as   serious  interleave two groups          ``make model``: passes at two lanes and
        two pairs keep the coset for                                           fails with consecutive pairs;
        two cycles                                                             ``scripts/lanes2_workload.sh`` runs the
                                                                               workload on a two-lane build with the
                                                                               bank assertion live
   R5   ``rst_n`` alone cleared the    serious  toggles, BIST controller and   ``+test=resets``: status kept across
        clk end of the BIST toggles,            fail bits reset from           ``rst_n`` after a failing run with no new
        faking a start or a pass                ``trst_n`` only                run, ``trst_n`` in mid-BIST, both resets
                                                                               together; ``+test=sweep``: resets in each
                                                                               cycle of a start crossing
   R6   ``scan_en`` held constant in   serious  ``scan_en`` free in shift,     sign-off timing of ``shift`` on the
        every mode, so its tree was             timed at 40 ns                 routed design
        timed nowhere                                                          (``runs/2026-12-22-signoff.rst``);
                                                                               ``make scanshift`` shifts every chain
                                                                               and toggles ``scan_en`` for a capture
   R7   Mode bits reached the macros   serious  synchronized mode bits, macro  ``+test=modes``: mode changes in
        unsynchronized; X mode at               enable sequencer, ``trst_n``   mid-traffic and mid-BIST; the wrappers'
        power-up                                at power-up                    port-switch assertion in every run;
                                                                               ``make fourstate`` from power-up
   R8   The channel held 81% local     serious  channel about 500 um, lanes    placement run: per-band density from
        density and the crossbar ran            past the row ends, AND-OR      ``scripts/check_floorplan.tcl``, the
        3.6 mm, not 1.7                         read crossbar                  congestion estimate and the layout
                                                                               picture in ``runs/``
   R9   TDI and TMS budgeted from the  serious  18 ns from the falling edge    the SDC's falling-edge references, held
        rising edge; two chained TAPs                                          by the early sign-off in every mode; a
        need 44 ns of 40                                                       two-hop chain is not in the bench,
                                                                               because the design stands once there
   R10  Two-lane search figure         minor    one formula for both lane      ``+test=workload``: ``FIGURE
        misstated                               counts                         search_cycles`` and ``FIGURE lanes``
   R11  SRAM read margin left out the  minor    early macro clock (about       placed and routed timing of the bank
        scan flop's setup                       0.3 ns) required               read paths at the slow corner and the
                                                                               macro clock lead per macro
                                                                               (``runs/2026-12-22-first-route.rst``)
   R12  Macro data-input hold short    minor    ``A_BM`` tied high, BIST data  hold-buffer share on the routed design
        at the fast corner                      from one background bit        (``runs/2026-12-22-first-route.rst``,
                                                                               2.49%, over the limit and pending)
   R13  Lane count chosen by size may  minor    none; the two-lane throughput  synthesis at both lane counts in
        stall the ingress                       is stated and measured         ``runs/``; ``bench_stall_cycles`` in the
                                                                               workload run
   R14  A dataset that refills a       serious  the loader latches slots,      ``+test=config_change``: three datasets
        released store half replaced            period count and error count   of period count 32 or less with
        the configuration copy that             at load start; a half is       different configurations and error
        the older search still used             released when its load ends    counts, every result against the model,
                                                                               and the overlap of dataset 2 with the
                                                                               search of dataset 0 asserted
                                                                               (``make probes``: ``config_copy``)
   R15  No production test reached     serious  a parity scan flop on each     ``make probes``: ``observe``, a stuck
        the macros' functional                  macro's functional inputs, a   net on bank 3 ``A_ADDR[8]`` and on store
        inputs, nor the read-data               scan flop in each bank's       2 ``A_DIN[9]`` changes the captured
        side of the bypass                      bypass select                  parity, and either side of the bypass
                                                                               reaches the lane inputs; ``A_MEN`` behind
                                                                               its enable gate and ``A_DOUT`` into the
                                                                               read register stay with the functional
                                                                               tests
   R16  One background bit on every    serious  odd data bits carry the        ``make probes``: ``bist_short_read`` and
        data pin let shorts between             inverted background, compare   ``bist_short_write`` set exactly the
        bits pass BIST; a mask that             against the same; the mask     shorted macro's fail bit, and fail on the
        followed it wrote nothing               was tied high already          single-bit collar; ``+test=bist``
   R17  After BIST or scan the         serious  the core reset synchronizer    ``+test=modes``: a BIST window in
        datapath resumed on                     is cleared while either mode   mid-search, a test-mode window with
        destroyed data                          bit is set, kept off the       ``scan_en`` toggling, and an exit by
                                                chains                         Test-Logic-Reset, each followed by exact
                                                                               results from sequence 0; ``make probes``:
                                                                               ``mode_exit``
   R18  A beat held through a core     serious  ``in_first`` marks each        ``+test=reset_in_packet``: ``rst_n`` in
        reset in mid-packet was                 header; the parser resets      a data packet, between packets and in a
        parsed as a header                      into discarding                configuration packet, then the
                                                                               ``framing`` case; fails on the parser
                                                                               without ``in_first``
   R19  Test-Logic-Reset through       serious  1.0: the mode register is      ``+test=tap``: five ``tms`` ones clear
        ``tms`` left the mode bits              cleared in Test-Logic-Reset,   the mode; ``+test=modes``: the core
        set; with ``tck`` stopped low           however reached, on the        returns to ``func`` that way;
        after the fifth falling edge            rising edge after it, which a  ``+test=tap`` of the 1.2 bench:
        from Shift-DR, Pause-DR,                stopped ``tck`` never gives;   ``tck`` stopped after the fifth falling
        Capture-DR or Shift-IR they             1.2: on the falling edge in    edge from each of those states, and a
        stayed set until the next               it                             dataset searched after the exits from
        rising edge                                                            Shift-DR; fault ``eco2_tap_rising_mode``
                                                                               fails it
   R20  A collar's enable register     serious  1.1: a ``read_due`` register   fault ``eco1_collar_enable_stuck``:
        (``bist_men``) stuck at 0: the          per collar schedules every     ``+test=bist`` fails (faults check of the
        macro is never accessed and             compare from the controller's  1.1 sign-off run); mutant draw of the
        BIST passes, because the                operation                      patched RTL
        compare was scheduled from the
        same register (mutant 111)
   R21  The macro-side BIST enable     serious  already failed in 1.0; in 1.1  fault ``eco1_macro_enable_stuck``:
        (``A_BIST_MEN``) stuck at 0             the compare no longer depends  ``+test=bist`` fails
                                                on the collar's enable either
   R22  A collar's write enable stuck  serious  1.1: reads drive the inverse   fault ``eco1_write_enable_stuck``:
        at 1: the kit's macro model             of the expected data on        ``+test=bist`` fails
        writes ``A_BIST_DIN`` on a              ``A_BIST_DIN``, so a write-
        read with ``A_BIST_WEN`` high           through mismatches
        and returns it, so every read
        wrote and returned the
        expected data and BIST passed
        (mutant 95)
   R23  A collar's read enable         serious  1.1: stale output at 0 fails   fault ``eco1_read_enable_stuck`` (stuck at
        (``bist_ren``) stuck at 0 or            through ``read_due``; at 1,    0): ``+test=bist`` fails; stuck at 1 by
        at 1 passed BIST in 1.0                 writes drive the inverse and   reasoning and a harness outside this
                                                the next read fails            repository
   R24  The compare path stuck at no-  serious  open, present since 1.0. A TAP none yet; listed as open in
        fail (a byte's compare,                 check run that inverts the     :doc:`integration`
        ``read_due``,                           expected data would make every
        ``read_sampled``,                       fail bit rise, so it covers
        ``compare``): BIST cannot see           ``read_due``, ``read_sampled``
        it, and scan cannot see the             and ``compare``. It cannot
        byte compares, which test mode          reach one byte's compare,
        masks                                   because the other seven bytes
                                                mismatch too, so that needs
                                                check writes through
                                                ``A_BIST_BM`` that change one
                                                bit at a time
   R25  A collar's ``bist_data``       minor    none in 1.1; the register is   scan chains (``make scanshift`` shifts
        register stuck: writes and              on a scan chain and            them); no fault-coverage figure exists for
        expected data follow it                 ``expected`` captures it       it
        together, so BIST runs one
        background and passes
   R26  In a four-state simulation the minor    open: write the fail bit as    none; the two-state bench and silicon are
        sticky fail bit takes an                one expression; not taken in   not affected
        unknown compare as a pass, so           1.1, because it renames the
        a macro never accessed since            fail registers of the 1.0
        power-up reads as passing               layout
   R27  The 1.0 fault patch of the     serious  ported to the patched copy as  faults check of the 1.1 sign-off run
        BIST write data no longer               ``eco1_bist_broken_bit``
        applies to the patched wrapper
   R28  A mutant holding ``read_due``  minor    open, as R24                   mutant run of the 1.1 draw
        at 0 changes no port, because
        no bench run has a failing
        macro
   R29  The stitcher orders chains by  minor    the ECO links each new flop    ``make eco1-chains``, ``make
        placement, so a new flop could          directly ahead of its collar's eco1-scanshift``, the hand-off chain order
        land anywhere in its chain              ``read_sampled``, and the
                                                chain order is read back from
                                                the layout
   R30  With every other cell locked,  minor    the ECO stage puts each new    ``make eco1-chains`` (lockup rule) on the
        the legalizer carried four new          flop into the nearest run of   ECO layout of ``8cc5135``: every new flop
        flops 400 to 470 um from their          fill wide enough for it near   within 34 um of its collar's
        collars, so their chain links           its collar's ``read_sampled``  ``read_sampled``
        passed 300 um without a lockup
        latch
   R31  A MODE write with ``tck``      serious  1.2: the instruction, MODE and ``+test=tap`` of the 1.2 bench: the
        stopped low in Update-DR took           the BIST_START request update  core is held from the third ``clk`` edge
        effect only on the next rising          on the falling edge in         after the falling edge, with ``tck``
        edge, where IEEE 1149.1                 Update-IR and Update-DR        stopped; fault ``eco2_tap_rising_mode``
        updates on the falling edge                                            fails it
   ==== ============================== ======== ============================== ==========================================

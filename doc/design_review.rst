Design review
=============

The plan was reviewed once before design work, against the requirements
alone, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix now in :doc:`spec`, and the test or run in
this repository that covers it. Bench runs are named by their plusargs, as in
``design.json``. Items marked open are listed in ``signoff/pending`` or
``tb/pending`` until their run exists.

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
   ==== ============================== ======== ============================== ==========================================

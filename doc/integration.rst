Integration notes
=================

Pandeirox-MBD is handed to chip integration as one hardened block,
``pandeirox_mbd``, in IHP SG13G2. It runs at 125 MHz at the slow corner
(1.08 V, 125 C), has 143 signal pins and 16 SRAM macros, and sits in a 4:1
strip between the cross-correlator array on its south edge and the host
interface on its north edge. Ports, registers and the TAP instruction map are
given in :doc:`interface`, and the function, floorplan and clocking in
:doc:`spec`. Every figure below comes from the layout of the RTL at
``a169319`` and its whole sign-off run from a clean checkout (``make
signoff``, ``runs/2026-12-23-make-signoff.rst``) unless another run is named.

Release 1.1 is a functional ECO of that layout, which makes memory BIST
compare every read that it schedules (Memory BIST below). Its hand-off views,
built by ``make handoff`` from the ECO layout, keep the outline, pins and pin
order of 1.0, which the sign-off's frozen check held, and agree with the ECO
block (``make handoff-check``: all 490 compared port arcs within tolerance). Its sign-off
and the chain lengths are given in ``runs/2026-12-23-release-1.1.rst`` and
below. Release 1.1 is not signed off either.

Release 1.2 is a functional ECO of the 1.1 layout, which makes the TAP update
its instruction, MODE and BIST_START registers on the falling edge of ``tck``
in Update-IR and Update-DR, and clear the mode on the falling edge in
Test-Logic-Reset, so that ``tck`` may stop low in any state (:doc:`interface`,
TAP). It keeps the outline, pins, pin order, clock tree and placement of 1.1
but for those eight registers, which keep their places and take their clock
from one added inverter, and it adds no scan flop. Its sign-off, which
also ended on the mutant item alone, and its hand-off views, built by
``make handoff`` from the 1.2 layout, are given in
``runs/2026-12-25-release-1.2.rst``. Release 1.2 is not signed off either.

The 1.0 run ended in SIGNOFF OPEN, so the block is not signed off. Every check
passed but the mutant check, which caught 25 of 30 mutants against the 26
required and is listed in ``signoff/pending``. Timing in every mode, power
grid, IR drop, DRC, LVS, the faults and the gate-level runs passed, and so
did the project's own checks.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/``, and none of them
is committed. Each view also has a target of its own.

.. table:: Hand-off targets
   :widths: 22 78

   ==================== ==========================================================
   Target               View
   ==================== ==========================================================
   ``handoff-db``       routed database, DEF and GDS, as signed off
   ``handoff-lef``      LEF abstract with the outline, the signal pins,
                        obstructions on Metal1 to Metal5, and TopMetal1 supply
                        pins at the six tap points of each rail
   ``handoff-liberty``  Liberty timing models at the slow, typical and fast
                        corners
   ``handoff-netlist``  final Verilog netlist, with and without the physical-only
                        cells (fill, decap, antenna diodes)
   ``handoff-spef``     parasitics of the routed block in SPEF: nominal, and
                        maximum and minimum RC scaled from it
   ``handoff-sdc``      standalone SDC of each mode (func, shift, capture, bist,
                        tap)
   ``handoff-chains``   scan chain order, read from the final database
   ``handoff-check``    comparison of the views with the block: port slack
                        through the slow model against flat timing (func and
                        shift), the LEF against the layout, and each SDC
   ==================== ==========================================================

The targets are new, and the file names below are those they write at
present. They may still change.

.. table:: Files in build/handoff
   :widths: 40 60

   ===================================== =====================================
   View                                  File
   ===================================== =====================================
   routed database, DEF, GDS             ``pandeirox_mbd.odb``,
                                         ``pandeirox_mbd.def``,
                                         ``pandeirox_mbd.gds``
   LEF abstract                          ``pandeirox_mbd.lef``
   Liberty                               ``pandeirox_mbd_slow.lib``,
                                         ``pandeirox_mbd_typ.lib``,
                                         ``pandeirox_mbd_fast.lib``
   netlist without physical-only cells   ``pandeirox_mbd.v``
   netlist with physical-only cells      ``pandeirox_mbd_physical.v``
   SPEF, nominal (typical)               ``pandeirox_mbd.spef``
   SPEF, maximum RC (slow)               ``pandeirox_mbd_max.spef``
   SPEF, minimum RC (fast)               ``pandeirox_mbd_min.spef``
   SDC                                   ``sdc/pandeirox_mbd_MODE.sdc``
   chain order                           ``pandeirox_mbd_chains.txt``
   ===================================== =====================================

The corners of the Liberty views are slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C, with the SRAMs' fast view at -55 C). The kit
has one calibrated set of extraction rules, which gives the nominal SPEF. The
sign-off times its slow corner with 1.12 times that capacitance and its fast
corner with 0.88 times, so the maximum and minimum RC views are the nominal
one with every capacitance scaled by those factors, and each corner's Liberty
model is written from its own view. They are derived, not extracted.

Placement in the chip
---------------------

The die is 4,737.60 by 1,202.04 um, with a core of 4,717.44 by 1,179.36 um.
The block was laid out and signed off in orientation N (R0), with its long
edges facing south and north. Any other orientation must keep the
cross-correlator array on the ingress edge, the host interface on the egress
edge and the test pins on the edge where the chip's test routing arrives, and
the chip's supply taps must follow the block's tap points.

.. table:: Signal pins (final DEF)
   :widths: 34 12 12 42

   =============================== ====== ======== ===========================
   Pins                            Edge   Layer    Position (um)
   =============================== ====== ======== ===========================
   ``in_*``, ``clk``, ``rst_n``    south  Metal2   x from 2,184.96 to 2,550.72
   ``out_*``                       north  Metal2   x from 2,181.12 to 2,556.48
   ``scan_in``                     west   Metal3   y from 70.14 to 542.64
   ``scan_en``, TAP pins           west   Metal3   y from 585.48 to 616.98
   ``scan_out``                    west   Metal3   y from 659.82 to 1,132.32
   =============================== ====== ======== ===========================

Signals use Metal1 to Metal5, and the block's power grid uses Metal5 and
TopMetal1, so TopMetal2 is the only layer left for chip wiring over the
block.

The GDS has filler cells in its rows but no fill shapes. Alone, the block is
under the kit's minimum densities on Activ (32.7% against 35%), on Metal1 to
Metal5 (15.8% to 27.2% against 35%, and below 25% in some 800 um windows) and
on both top metals (``make density``, ``runs/2026-12-24-density.rst``). The
chip's fill step must therefore fill the block's area on every layer. The
block's sign-off timing has no fill in its parasitics, so the chip's timing
of the block must be run with the fill in place.

Supply taps and IR drop
-----------------------

The block's grid ends on TopMetal1, with a VDD and a VSS trunk along each long
edge. The chip's TopMetal2 must feed three taps per rail on each long edge, at
one sixth, one half and five sixths of the width. The six points of each rail
are the sources at which the IR drop was signed off.

.. table:: Supply taps on TopMetal1 (um from the die origin)
   :widths: 16 16 34 34

   ====== ====== ============================== ==========
   Rail   Edge   x                              y
   ====== ====== ============================== ==========
   VDD    south  789.76, 2,368.80, 3,947.84     9.00
   VSS    south  789.76, 2,368.80, 3,947.84     29.00
   VSS    north  789.76, 2,368.80, 3,947.84     1,173.04
   VDD    north  789.76, 2,368.80, 3,947.84     1,193.04
   ====== ====== ============================== ==========

.. table:: Power and static IR drop
   :widths: 50 50

   ======================================== ==================================
   Figure                                   Value
   ======================================== ==================================
   power over a column pass, typical corner 160.3 mW, of which 62.6 mW in the
                                            macros
   scan shift at 50% toggle                 22.3 mW (0.139 times the column
                                            pass)
   IR drop, VDD                             0.55% (6.6 mV)
   IR drop, VSS                             0.43% (5.2 mV)
   IR drop, VDD, at 1.25 times the load     0.68%
   limit per rail                           2% at 1.25 times the heavier
                                            load (1.6% at the workload)
   ======================================== ==================================

The drop is static and taken from ideal supplies at the six taps, so the
drop of the chip's grid up to the taps adds to it, and the two levels must
share the 2% between them. A chip grid that feeds the block at other points
must be analysed again. Power and IR drop rest on the SRAMs' Liberty views
alone and are estimates. The activity comes from the workload run of the
testbench without cell delays, so glitch power is left out. The scan shift
figure comes from ``make scan-shift-power`` and is an estimate outside
sign-off.

Clocks and resets
-----------------

.. table:: Clocks
   :widths: 10 30 60

   ======= ============================ =========================================
   Clock   Period                       Insertion delay to the port registers
                                        (mean, func, slow / typical / fast)
   ======= ============================ =========================================
   clk     8 ns, 40 ns in scan shift    2.07 / 1.36 / 0.94 ns, skew 0.12 ns
   tck     40 ns, asynchronous to clk   0.78 / 0.50 / 0.35 ns
   ======= ============================ =========================================

The port budgets count from the mean arrival of each clock at the block's
port registers, so the chip's clock tree must treat the block as a sink with
the insertion delay above. Setup uncertainty is 250 ps and hold uncertainty
50 ps on both clocks. In the sign-off run all five modes met timing at every
corner, with a worst setup slack of +0.122 ns (slow) and a worst hold slack of
+0.070 ns (fast). On the release 1.2 layout they are +0.165 ns and +0.070 ns
(``runs/2026-12-25-release-1.2.rst``), and the TAP's falling-edge registers
keep at least 6.7 ns of setup slack.

.. table:: Resets
   :widths: 12 20 68

   ======== ================ ===================================================
   Reset    Minimum length   Use
   ======== ================ ===================================================
   rst_n    16 ``clk``       core reset, asserted asynchronously and released
            cycles           through a two-stage synchronizer, after which
                             ``in_ready`` rises on the third ``clk`` edge
   trst_n   3 ``tck``        TAP reset, asserted asynchronously, which also
            cycles           clears the mode register, the BIST controller and
                             its fail bits
   ======== ================ ===================================================

Both resets must be asserted at power-up. ``trst_n`` is needed there because
the mode register has no power-on value of its own. After power-up either
reset may be asserted at any time and in any order, and :doc:`interface`
gives the effect of each one at the ports. Release ``trst_n`` with ``tms``
high, or with ``tck`` held: the TAP's state register takes ``trst_n`` without
a release synchronizer, so a release close to a rising ``tck`` edge with
``tms`` low can leave the controller one state away from the chip's other
TAPs until a Test-Logic-Reset by ``tms``.

Ingress source
--------------

The ingress stream takes 68 of the signal pins. The correlator array must
drive ``in_first`` high on the header beat of every packet and low on every
other beat, within the same 3.2 ns as ``in_valid`` and ``in_last``. Where the
source is not reset with the block, it must hold its beat through ``rst_n``
and then go on with the same stream. The block
drops the rest of an interrupted packet without counting an error and takes
the next header whole, so no packet needs to be sent again. A core reset
still returns the configuration sets to their reset value and loses the
dataset in progress. The source should therefore send a configuration packet
next, and the period packets after the interrupted one count as errors until
the next period 0.

Port budgets
------------

.. table:: Port budgets
   :widths: 30 20 50

   ========================= =========== =======================================
   Ports                     Budget      Condition outside the block
   ========================= =========== =======================================
   ``in_*``, ``in_ready``    3.2 ns      of 8 ns, driven by sg13g2_buf_2, 20 fF
   ``out_*``, ``out_ready``  3.6 ns      of 8 ns, driven by sg13g2_buf_2, 20 fF
   ``tms``, ``tdi``          18 ns       of 40 ns from the falling edge of
                                         ``tck``, driven by sg13g2_buf_2
   ``tdo``                   18 ns       of 40 ns before the rising edge of
                                         ``tck``, 50 fF
   ``scan_en``, ``scan_in``  18 ns       of 40 ns in shift, driven by
                                         sg13g2_buf_2
   ``scan_out``              18 ns       of 40 ns in shift, 50 fF
   ========================= =========== =======================================

Hold is checked with no external delay. ``rst_n`` and ``trst_n`` are
asynchronous, and only their delay inside the block is bounded, to 8 ns.
Outside shift, ``scan_en`` and ``scan_in`` must be held low.

TAP chaining
------------

The TAP is meant to be chained with the chip's other TAPs. ``tdi`` and
``tms`` are sampled on the rising edge of ``tck`` and must be launched on the
falling edge by the upstream TAP or the tester. ``tdo`` changes on the
falling edge and is valid 2 ns after it at the pin. The block has no boundary
register. The hardened block reads IDCODE 32'h15A4D001, whose manufacturer
field is 0. The ``IDCODE`` parameter of the top module sets another value, but
only through a new synthesis and layout.

Test
----

Every test mode is selected through the TAP. The instruction register has 4
bits and shifts least significant bit first.

.. table:: Modes as set through MODE (IR 0010)
   :widths: 14 12 16 16 42

   ========= ======= ========== =========== ====================================
   Mode      MODE    ``clk``    ``scan_en`` Use
   ========= ======= ========== =========== ====================================
   func      00      8 ns       0           normal operation, after ``trst_n``
   shift     01      40 ns      1           scan load and unload
   capture   01      8 ns       0           scan capture
   bist      10      8 ns       0           memory BIST, core held in reset
   ========= ======= ========== =========== ====================================

The TAP itself is reachable in every mode, and the fifth timing mode, tap,
covers TAP access while the mode bits change. While ``test_mode`` or
``bist_mode`` is set the streams carry no meaning, so the source must hold
``in_valid`` low, and the sink ``out_ready`` low, until the fifth ``clk``
edge after the mode returns to func.

Scan
~~~~

A scan session runs as follows.

1. With ``rst_n`` high, load IR with MODE (0010) and DR with 01.
2. Let ``clk`` run for 8 cycles, as the shift simulation does, before
   ``scan_en`` rises, so that ``test_mode`` has passed its synchronizer and
   the local copies.
3. Shift with ``scan_en`` high and ``clk`` at 40 ns. The longest chain has
   670 flops, so a load takes 670 cycles (26.8 us).
4. Capture with ``scan_en`` low and one or more ``clk`` pulses at 8 ns.
5. Unload each response while the next pattern is loaded.
6. End the session with ``trst_n`` asserted for at least three ``tck``
   cycles, which also returns the mode to func. Release ``trst_n`` with
   ``tms`` high, or with ``tck`` held.

``scan_en`` and ``scan_in`` are timed only in shift, against a 40 ns cycle.
The first capture edge must therefore follow the last shift edge by at least
40 ns, and the first shift edge must follow the last capture edge by as much.
``rst_n`` must stay high through shift and capture, because in ``test_mode``
it reaches every ``clk`` flop directly. ``scan_out`` is low whenever
``scan_en`` is low, so the chains of several blocks can be joined outside.
The macros stay disabled throughout ``test_mode`` and their read-data
registers hold, so no macro output reaches a chain.

Scan shifting loads the BIST controller, the collars' fail bits and the
``clk`` ends of the start and done toggles. The ``trst_n`` of step 6 is
therefore required before BIST is run or its status is read.

Chain order
~~~~~~~~~~~

The 16 chains are stitched by placement and hold 10,706 scan flops. The
other 149 registers of the block are kept off the chains. They include the TAP
registers in ``tck``, the synchronizers, and the local copies of
``test_mode`` and the port control registers beside the macros. The table
below is generated by ``scripts/chain_table.py`` from the chain file of
stitching (``build/pnr/scan_chains.txt``) and the placement::

    python3 scripts/chain_table.py --chains build/pnr/scan_chains.txt \
      --def build/pnr/4_place.def --lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
      --lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef --out doc/scan_chains.inc

The bands are those of the floorplan in :doc:`spec`, listed from south to
north wherever a flop or latch of the chain is placed. The zones of the lockup
latches are those of stitching. The south zone reaches up to the middle of
bank row S, the north zone down to the middle of bank row N, and the west
and east ends lie beyond the ends of the bank rows. The full order, flop by
flop, is the hand-off file of ``make handoff-chains``.

.. include:: scan_chains.inc

The table is that of release 1.0. Release 1.1 adds one scan flop to each
BIST collar (``read_due``, 10,722 scan flops in all), linked into the chain of
the collar's ``read_sampled`` directly ahead of it, with no other flop moved
in any chain. Its chains hold, from chain 0 to chain 15, 670, 675, 671, 671,
669, 671, 669, 671, 669, 669, 670, 670, 670, 669, 669 and 669 flops, with the
same lockup latches (``make eco1-chains``). The ECO stage puts each new
flop into the nearest run of fill cells wide enough for it, in a row near its
collar's ``read_sampled``; in the ECO layouts of ``8cc5135`` and ``ca9034e`` each lies within
34 um of it, and ``make eco1-chains`` finds no link longer than the 300 um
after which stitching places a lockup latch. (A first ECO layout, which left the new flops
to the legalizer, had four of them 400 to 470 um away, without lockup
latches; the chain check failed it.) The hand-off chain file of
``make handoff-chains`` gives the order of release 1.1. Release 1.2 changes
no chain: its eight changed registers are TAP registers in ``tck``, which are
off the chains (``make eco2-chains``).

Memory BIST
~~~~~~~~~~~

A BIST run tests all 16 macros in parallel with March C- at 125 MHz.

1. Make sure that ``trst_n`` has been asserted since power-up and since the
   last scan session.
2. Load IR with MODE (0010) and DR with 10. The core is then held in reset
   and ``in_ready`` and ``out_valid`` are low from the third ``clk`` edge.
3. Load IR with BIST_START (0011) and DR with 1. This must follow the MODE
   update by at least two ``tck`` cycles, which an ordinary IR and DR scan
   always gives.
4. Load IR with BIST_STATUS (0100) and repeat one-bit DR scans until bit 0
   (done) reads 1.
5. Read all 17 bits of BIST_STATUS. A pass reads 17'h00001.
6. Load IR with MODE and DR with 00 to return to func. The core then gets a
   reset of two cycles.

In the release 1.2 testbench (``test=bist``) done was seen 5,183 ``clk``
cycles after the falling ``tck`` edge of the BIST_START update, against the
target of 6,000 (5,181 in 1.0 and 1.1, whose update came half a ``tck`` cycle
later). The figure counts up to the
poll that read done, so the run itself is a little shorter. A tester that
waits instead of polling should wait at least 6,000 ``clk`` cycles and then
read the whole status, whose done bit shows whether the run had ended. BIST
also passed in the gate-level runs of the synthesized and final netlists.

.. table:: BIST_STATUS
   :widths: 20 80

   ============ ===============================================================
   Bits         Meaning
   ============ ===============================================================
   0            done
   1 to 8       fail bits of grid banks B0 to B7
   9 to 16      fail bits of store macros S0 to S7
   ============ ===============================================================

A run requested outside ``bist`` mode, or during which ``bist_mode`` falls or
``test_mode`` rises, ends at once with every fail bit set, so an interrupted
run never reads as a pass.

From release 1.1 each collar compares every read that the controller
schedules for its macro, whether or not the macro was enabled, and drives the
inverse of the expected data on ``A_BIST_DIN`` during reads. A macro, collar
enable register or enable net that never answers therefore fails, and so does
a write enable stuck at 1. Release 1.0 passed BIST with either fault
(:doc:`design_review`, R20 to R23).

Open items and estimates
------------------------

- The block is not signed off. The mutant score of release 1.2, as of 1.1, is
  25 of 30 (83%) against 85%, because the sign-off command's proof of
  survivor 23 does not finish.
  ``make mutant-proof`` proves that survivor equivalent, and the other four
  change no port under this specification (``runs/2026-12-23-eco1.rst``).
- A fault that holds the compare path of a collar at no-fail (a byte's
  compare, ``read_due``, ``read_sampled`` or ``compare``) is not seen by BIST,
  and the byte compares are not seen by scan either, because test mode masks
  them (:doc:`design_review`, R24 and R28). The proposed fix, a TAP check run
  that inverts the expected read data so that every fail bit must rise, is not
  in release 1.1 or 1.2. It would cover ``read_due``, ``read_sampled`` and
  ``compare``, but not one byte's compare, because the other bytes of the
  word mismatch in the same read. That needs check writes through
  ``A_BIST_BM`` that change one bit of the word at a time.
- In a four-state simulation a collar's sticky fail bit takes an unknown
  compare as a pass, so a macro never accessed since power-up reads as passing
  there (:doc:`design_review`, R26). Two-state simulation and the silicon are
  not affected.
- Power, IR drop and scan shift power are estimates, and the IR drop leaves
  out the chip's grid up to the taps (see Supply taps and IR drop).
- The maximum and minimum RC views are scaled from the nominal extraction.
  The Liberty models leave out port wire resistance, which makes them up to
  0.09 ns pessimistic for setup on the long ingress nets
  (``runs/2026-12-23-handoff.rst``).
- The macro's ``A_MEN`` behind its enable gate, which is held low in
  ``test_mode``, and the path from ``A_DOUT`` into the read-data registers
  are covered by the functional tests alone, not by scan.
- The sign-off DRC ran without the kit's extra rules and without density
  checks, and the SRAMs are checked as black boxes. The extra rules were run
  apart on the release 1.1 and 1.2 GDS by the sign-off command, all six parts
  with no marker (``runs/2026-12-24-release-1.1c.rst``,
  ``runs/2026-12-25-release-1.2.rst``).
- The block has no fill, so the kit's density rules fail on it alone
  (``make density``, ``runs/2026-12-24-density.rst``). Fill is left to the
  chip (see Placement in the chip).
- The equivalence proofs compare the netlists with ``scan_en`` at 0, and
  the chains are checked by the shift simulation (``make scanshift``).
- A chain of two TAPs has not been simulated, because the testbench has only
  this block.
- The chain table was generated from the chain file of a placement rerun of
  the same RTL. Every link of that file is present in the signed-off final
  DEF.

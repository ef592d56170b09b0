Pandeirox-MBD specification
===========================

Pandeirox-MBD is the multiband delay-rate fringe search engine of a VLBI
navigation correlator. It takes cross-spectra from the correlator array,
forms one visibility per channel and accumulation period, and searches each
dataset of 16 channels by 64 periods for the fringe peak in delay and rate.
The search is a two-dimensional transform of a zero-padded grid of 128
frequency bins by 64 periods, held in eight SRAM banks and worked in place by
butterfly lanes. The interpolated delay and rate, the amplitude, the SNR and
the mean power leave on a 32-bit stream to the host interface.

The block is one flat level, ``pandeirox_mbd``, built in IHP SG13G2 for
125 MHz at the slow corner (1.08 V, 125 C). It has full scan, memory BIST of
its 16 macros and an IEEE 1149.1 TAP. Ports, packet formats, the result
format, the TAP registers and the visible effect of each reset are given in
:doc:`interface`. This document gives the function, the arithmetic, the
memories and their schedule, the floorplan and the clocking.

Data flow
---------

.. table:: Units
   :widths: 20 55 25

   ==================== ======================================================= ====================
   Unit                 Work                                                      Place
   ==================== ======================================================= ====================
   ingress              packet parsing, configuration sets, rotation of two      south band, middle
                        points per beat, channel sums
   spectrum store       eight 256x32 macros, two dataset halves                  store row, south
   grid loader          scatter of one dataset into the grid, zero fill          south band
   search control       load, passes, read-back and result, in turn              channel, middle
   pass sequencer       address schedule, block exponent, pass turnaround        channel, middle
   bank array           eight 512x64 banks, read-data and write registers        bank rows
   crossbars            read crossbar (AND-OR chain), two-stage write crossbar   channel
   butterfly lanes      twiddle table, complex multiplier, radix-2 butterfly     channel, middle
   peak unit            power, running maximum, read-back, interpolation, SNR    channel
   egress               result queue and output register slice                   north band, middle
   memory BIST          March C- controller and one collar per macro             channel, macros
   TAP and test control 1149.1 controller, mode synchronizers, enable sequencer  west end
   ==================== ======================================================= ====================

The ingress accepts one 64-bit beat per cycle, which carries two spectral
points of 16-bit I and Q. A dataset is 64 period packets of 257 beats (a
header and 256 data beats), so it arrives in 16,448 cycles at full rate. Each
point is rotated by its channel's phasor and by a slope phasor that follows
from the single-band delay slope and the point's index, and the 32 rotated
points of a channel are averaged into one visibility, which is written to the
spectrum store. Configuration packets load a pending set. The pending set
becomes the active set when the next dataset's first period is accepted, and
the slot positions and the period count are copied beside the store half that
the dataset fills. At the start of a grid load the loader latches the head
half's slot positions, period count and error count into registers of its own,
and the search and the peak unit use only those. A half is released when its
load ends, so the next dataset may refill it and its copy while the search of
the older one still runs (with a period count of 32, or at two lanes), and
every dataset is still searched under the configuration it was received
with.

The packet parser frames the stream by ``in_first`` and ``in_last`` and keeps
one of three states: expecting a header, inside a period or configuration
body, or discarding. A beat with ``in_first`` is parsed as a header in every
state, so a packet that is cut short costs no more than itself. The parser
resets into discarding, because ``rst_n`` can fall in mid-packet while the
source holds its next beat, and that beat may be I/Q data. Its next state and
error increment are decoded from the beat in the cycle it is taken, and
``in_ready`` stays a register output gated only by the store's full flags. The
framing rules and their error counts are given in :doc:`interface`.

When a dataset is complete and the grid is free, the search starts. The loader
scatters the dataset into the grid in about 1,024 cycles and frees its store
half. Seven row passes (128-point delay transforms) and six column passes
(64-point rate transforms) follow, each reading and writing every grid word
once. During the last pass the peak unit tracks the largest power and the sum
of all powers. It then reads back the peak's four neighbours and computes the
result, which the egress queues.

.. table:: Search schedule
   :widths: 50 25 25

   ============================================== ============== ==============
   Step                                           LANES = 4      LANES = 2
   ============================================== ============== ==============
   grid load                                      1,024 + 16     1,024 + 16
   one pass (issue cycles plus 10 of drain)       1,034          2,058
   13 passes                                      13,442         26,754
   read-back, interpolation, result               at most 100    at most 100
   search, last beat to last result word          about 14,600   about 27,900
   ============================================== ============== ==============

At four lanes a search ends before the next dataset has arrived, so the
ingress never waits. At two lanes a search outlasts the ingress, so
``in_ready`` falls while both store halves hold complete datasets, and one
dataset is taken per search time. The product of the search time and the lane
count is held to 65,536 cycles.

Arithmetic
----------

In the formulas below, ``rnd(v, n)`` adds 2\ :sup:`n-1` and shifts right
arithmetically by n bits (``rnd(v, 0) = v``), and ``sat(v)`` clamps to the
16-bit range. A complex value is (I, Q). Sine and cosine tables are rounded as
``floor(32767 x + 0.5)``.

Rotation
~~~~~~~~

Point k (0 to 31) of channel c, x = (xI, xQ), with the active channel phasor
c = (cI, cQ) in Q1.15 and the slope ``s`` (unsigned, 2\ :sup:`-16` turn per
point):

.. table:: Rotation
   :widths: 30 70

   ======================= =====================================================
   Quantity                Definition
   ======================= =====================================================
   phase index             ``idx = ((slope * k) mod 65536) >> 8``
   slope phasor            ``(COS[idx], -SIN[idx])`` with ``COS[n] = 32767 cos(2 pi n / 256)``
   combined phasor w       ``(sat(rnd(cI sI - cQ sQ, 15)), sat(rnd(cI sQ + cQ sI, 15)))``
   rotated point y         ``(sat(rnd(xI wI - xQ wQ, 15)), sat(rnd(xI wQ + xQ wI, 15)))``
   visibility              ``(rnd(sum yI, 5), rnd(sum yQ, 5))`` over the 32 points
   ======================= =====================================================

Grid and loader
~~~~~~~~~~~~~~~

The grid holds row r (the period, 0 to 63) by bin b (0 to 127). Grid word
(r, w), with w from 0 to 63, holds bin 2w in bits 31:0 and bin 2w+1 in bits
63:32. The loader writes, for every row below the period count P, the
visibility of the highest-numbered channel whose slot is b, and zero where no
channel has slot b. Rows from P upwards are zero. It writes four words a cycle.

Passes and block exponent
~~~~~~~~~~~~~~~~~~~~~~~~~

Pass p from 0 to 6 is row stage t = p, a 128-point transform along b in every
row. Pass p from 7 to 12 is column stage t = p - 7, a 64-point transform along
r in every bin pair. Every stage is an in-place radix-2 step with natural order
in and bit-reversed order out, and the twiddle multiply comes before the
butterfly.

.. table:: Butterfly of each stage
   :widths: 30 70

   ====================== ======================================================
   Quantity               Definition
   ====================== ======================================================
   row stage t            ``H = 64 >> t``, pair (b, b+H) with bit 6-t of b clear, ``k = b >> (7-t)``, ``e = H bitrev_t(k)``
   column stage t         ``H = 32 >> t``, pair (r, r+H) with bit 5-t of r clear, ``k = r >> (6-t)``, ``e = 2 H bitrev_t(k)``
   twiddle T[e]           ``(32767 cos(2 pi e / 128), -32767 sin(2 pi e / 128))``, e from 0 to 63
   product m              ``(rnd(bI TI - bQ TQ, 15), rnd(bI TQ + bQ TI, 15))``, 17 bits, no saturation
   outputs                lower ``sat(rnd(a + m, s_p))``, upper ``sat(rnd(a - m, s_p))``
   ====================== ======================================================

Here a is the value at the lower position of the pair and b the value at the
upper one. The shift ``s_p`` of each pass is chosen from the values that the
previous pass wrote (the loader's for pass 0). If any 16-bit component v has
``v[15] != v[14]`` the shift is 2, else if any has ``v[15:13]`` not all equal it
is 1, else 0. A component of at most 2\ :sup:`13+s` then grows to at most
24,576 after the shift, so saturation never acts on a valid input. The block
exponent E is the sum of the 13 shifts (0 to 26).

After pass 12 the word at stored row r and bin b holds the transform at rate
index ``f = bitrev_6(r)`` and delay index ``d = bitrev_7(b)``, scaled by
2\ :sup:`-E`.

Peak and interpolation
~~~~~~~~~~~~~~~~~~~~~~

Every value written by pass 12 has a power ``I^2 + Q^2`` of at most 2\ :sup:`31` and
a natural index ``f 128 + d``. The peak is the largest power, and among equal
powers the smallest natural index. The mean M is the sum of all 8,192 powers
shifted right by 13. The four neighbours are read back from the grid at
``(f, d-1)``, ``(f, d+1)``, ``(f-1, d)`` and ``(f+1, d)``, each index modulo its
transform length.

.. table:: Result fields
   :widths: 25 75

   ============== ===========================================================
   Field          Definition
   ============== ===========================================================
   q_d            ``num = P(d+1) - P(d-1)``, ``den = 2 (2 P0 - P(d-1) - P(d+1))``, ``q_d = sign(num) floor(abs(num) 256 / den)``, 0 if den is 0
   q_f            the same along f
   delay_q8       ``ds 256 + q_d``, where ``ds = d`` below 64, else ``d - 128``
   rate_q8        ``fs 256 + q_f``, where ``fs = f`` below 32, else ``f - 64``
   amp            ``floor(sqrt(P0))``
   snr            ``floor(P0 256 / M)`` limited to 65,535; 65,535 when M is 0
   ============== ===========================================================

Because P0 is at least each neighbour's power, ``abs(q)`` never exceeds 128, so
the interpolated position stays within half a bin of the peak.

Memories
--------

Spectrum store
~~~~~~~~~~~~~~

Eight RM_IHPSG13_1P_256x32_c2_bm_bist macros hold two dataset halves.
Half h uses macros 4h to 4h+3. The visibility of channel c in period p is in
macro ``4h + c[1:0]`` at address ``{c[3:2], p}``. The ingress writes one
visibility every 16 cycles into one half, while the loader reads the other
half four channels a cycle. Beside each half are its slot positions, its period
count, its error count and a full flag. Halves are filled alternately from
half 0 after reset, and searched in the order they were completed.

Grid banks
~~~~~~~~~~

Eight RM_IHPSG13_1P_512x64_c2_bm_bist macros hold the 4,096 grid words.
Word (r, w) is in bank ``w[2:0] ^ w[5:3] ^ r[2:0] ^ r[5:3]`` at address
``{r, w[5:3]}``. Each of the twelve address bits has a bank image: ``w_i``,
``w_(i+3)``, ``r_i`` and ``r_(i+3)`` all flip bank bit i. Functional writes are
whole words, so ``A_BM`` is tied high.

Bank schedule
~~~~~~~~~~~~~

Each issue cycle reads a group of four words, two butterfly pairs, whose four
banks are distinct. The pair differs in the butterfly's own bit. The group
differs also in a partner bit whose bank image is independent of the own
bit's, so the group's banks form a coset of the span of the two images, and
the eight banks split into two such cosets. The schedule makes consecutive
groups alternate between the two cosets. Because a bank samples a word's read
and its write 9 clock edges apart, an odd distance, every write lands in the
coset that is not being read, and no bank is ever given two accesses in one
cycle.

.. table:: Bits of each stage (i is the bank image of the own bit)
   :widths: 22 18 30 30

   ============= =============== ====================== =====================
   Stage         Own bit         Partner                Coset bit z
   ============= =============== ====================== =====================
   row 0 to 5    ``w_(5-t)``     ``r_((i+1) mod 3)``    ``r_((i+2) mod 3)``
   row 6         none            ``r0`` and ``r1``      ``r2``
   column t      ``r_(5-t)``     ``w_((i+1) mod 3)``    ``w_((i+2) mod 3)``
   ============= =============== ====================== =====================

In row stage 6 the pair is the two halves of one word, so the group is four
words that differ in ``r0`` and ``r1``. The ten-bit group counter
``g = {c9 .. c1, c0}`` selects the group's base address as the XOR of
``c0 z`` and ``cj vj``. The vectors v1 to v9 are the remaining address bits in
the order w0 to w5, r0 to r5, and a bit whose image equals z's is XORed with z
(for example ``w2 ^ r2``), so its image lies inside the group's span. A count
then flips z and bits whose images lie inside the span, so consecutive groups
always change coset, carries included.

At LANES = 4 group g is read in issue cycle g. Lane 0 takes the pair (base,
base ^ own) at the lower bin of each word, lane 1 the same pair at the upper
bin, and lanes 2 and 3 the pair shifted by the partner. At LANES = 2 a group is
issued as two pairs, and two groups are interleaved (first pair of g, first of
g+1, second of g, second of g+1), so the coset still changes every cycle. A
pass takes 1,024 or 2,048 issue cycles and then 10 cycles with no read, so the
next pass reads a word only after this pass has written it. The loader writes
words 4m to 4m+3 of one row, which differ in ``w0`` and ``w1`` and so lie in
four banks. The reference model checks every pass at both lane counts by the
edge distance, and the RTL asserts that no bank is given two accesses in a
cycle.

Pass loop
~~~~~~~~~

.. table:: Pass loop stages
   :widths: 15 85

   ======= ==============================================================
   Cycle   Stage
   ======= ==============================================================
   1       per-bank address register
   2       SRAM read into the read-data register beside the bank
   3       read crossbar into the lane input register
   4 to 6  twiddle multiply, three register stages
   7       butterfly, scaling and rounding into the lane output register
   8       write crossbar into the first write register
   9       second write register, beside the bank
   10      SRAM write
   ======= ==============================================================

The loop is 10 cycles, within the limit of 11. The read crossbar is an AND-OR
chain along each bank row, so about 256 data wires run along the channel in
place of a full multiplexer tree at the lanes. Its longest run, from the far
end of a row to the farthest lane, is about 3.6 mm and has the whole of cycle 3.
Transforms leave the grid in bit-reversed order in both directions, and the
peak unit maps stored positions to natural indices and back.

Clocking and resets
-------------------

.. table:: Clocks
   :widths: 12 12 26 50

   ======= ======= ========================== ==================================
   Clock   Port    Period                     Sinks
   ======= ======= ========================== ==================================
   clk     clk     8 ns, 40 ns in scan shift  every datapath register, the 16
                                              macros, the BIST
   tck     tck     40 ns, asynchronous        TAP controller, instruction and
                                              data registers
   ======= ======= ========================== ==================================

.. table:: Resets
   :widths: 12 18 70

   ========= ============== =====================================================
   Reset     Minimum        Effect alone
   ========= ============== =====================================================
   rst_n     16 clk cycles  asserted asynchronously, released by a two-stage
                            synchronizer; clears the datapath, both stores'
                            bookkeeping, both configuration sets and the result
                            queue; keeps the TAP, the mode register and the BIST
   trst_n    3 tck cycles   puts the TAP in Test-Logic-Reset with IDCODE and a
                            clear mode register; through its own synchronizer it
                            clears the BIST controller, the collars' fail bits and
                            the clk ends of the start and done toggles; keeps the
                            datapath
   ========= ============== =====================================================

The minimum of ``rst_n`` covers its two-stage synchronizer and the deepest
handshake it clears, the egress register slice and the loader's two-cycle
store read, with margin. The minimum of ``trst_n`` covers the TAP and, because
``trst_n`` is asserted asynchronously in ``clk`` as well, the BIST needs no
``clk`` edge while it is low. ``trst_n`` must be asserted at power-up, since the
mode register has no power-on value of its own. In ``test_mode`` both
synchronizers are bypassed and every ``clk`` flop sees ``rst_n`` directly.

The core reset synchronizer is also cleared, synchronously, in every cycle in
which the synchronized ``test_mode`` or ``bist_mode`` is 1. The core is
therefore held in reset throughout ``bist`` mode, and every exit from
``test_mode`` or ``bist_mode`` gives it a reset of two cycles, as ``rst_n``
would. Scan or BIST thus leaves no datapath state behind, and no result of a
dataset interrupted by a test mode ever leaves the block. The stages of this
synchronizer are kept off the chains, so that shifting cannot load them.
Because both ends of each toggle pair between ``tck`` and ``clk`` are reset
only from ``trst_n``, a core reset can neither start a BIST run nor fake its
completion.

Modes
~~~~~

.. table:: Modes
   :widths: 14 13 13 12 12 12 24

   ========= =========== =========== ========= ======== ======== ==================
   Mode      test_mode   bist_mode   scan_en   clk      tck      Timed as
   ========= =========== =========== ========= ======== ======== ==================
   func      0           0           0         8 ns     40 ns    functional paths
   shift     1           0           free      40 ns    40 ns    chains, scan_en
   capture   1           0           0         8 ns     40 ns    capture paths
   bist      0           1           0         8 ns     40 ns    BIST paths
   tap       free        free        0         8 ns     40 ns    mode crossings
   ========= =========== =========== ========= ======== ======== ==================

``test_mode`` and ``bist_mode`` are bits of the TAP's mode register. They change
only on a TCK update or on ``trst_n``, and reach ``clk`` through two-stage
synchronizers that are on no chain. ``A_BIST_EN`` of every macro follows
``bist_mode`` while ``test_mode`` is low. A sequencer in ``clk`` holds every
macro's ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the cycle after
each change of ``A_BIST_EN``, as the macro datasheet requires, and holds them
low throughout ``test_mode``. Entering ``bist`` mode while a search runs resets
the core, so that search and every dataset held in the store are dropped.

Test
----

Every ``clk`` register is a scan flop except the two-stage synchronizers of
the mode bits, which hold the test mode during scan, the core reset
synchronizer, a local copy of ``test_mode`` beside each bank and each store
half, and the port control register beside each macro. The last two are
registered copies, one cycle behind, of the synchronized ``test_mode`` and of
the enable sequencer's outputs. They keep the paths from test control at the
west end to the far macros within one cycle in the ``tap`` mode, and hold
their value through shift, so shifting can never enable a macro. The TAP and its registers
are in ``tck`` and stay off the chains for the same reason, and no chain ends
on the first stage of a synchronizer. Sixteen chains of equal length (within
2%) are stitched by placement after global placement. A lockup latch
(``sg13g2_dllrq_1`` with its reset tied high) is put wherever a chain passes
between clocks or between tree branches whose arrival differs by more than the
shift hold margin, which in this floorplan means at each jump between the
south band, the channel and the north band, and between the ends of the block.
Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``SCE`` driven by ``scan_en``. In ``test_mode`` the macros are disabled and the
read-data registers hold through capture, because their clock gate's
functional enable is off, so no unknown macro output reaches a chain. A bypass
multiplexer behind each read-data register returns the bank's last registered
write data to the crossbar, so the logic on both sides of the macros stays
testable, and the bank read path gains no logic. Its select is the AND of
``test_mode`` and a scan flop of the bank (``bypass_select``, loaded with
``test_mode``), so capture can pass either the write register or the held
read-data register to the crossbar.

The macros' functional inputs are read by nothing else in ``test_mode``. Each
macro wrapper therefore has a scan flop (``pin_parity``) that captures the XOR
of the functional ``men``, ``wen``, ``ren``, address and data inputs in every
cycle, so a stuck net between the bank or store registers and the macro pins
shows on the chains. Two connections remain covered by the functional tests
alone: the macro's ``A_MEN`` behind its enable gate, which is held low in
``test_mode``, and the path from ``A_DOUT`` into the read-data registers.

Memory BIST runs March C- (10N) on all 16 macros in parallel through their
BIST ports: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0), over 512 addresses. A central controller broadcasts address, operation
and data background, one operation a cycle. Each collar registers the
operation beside its macro, writes the background on the even data bits and
its inverse on the odd ones, with ``A_BIST_BM`` all ones, compares the read
data against the same pattern in the following cycle and keeps a sticky fail
bit. A short between neighbouring data bits therefore reads wrong in every
March element. The 256-word
macros skip every operation whose address bit 8 is set.

Each collar compares every read that the controller schedules for its macro,
whether or not the macro was enabled. A register of its own (``read_due``),
loaded from the controller's operation beside the enables, schedules the
compare, so a macro, an enable register or an enable net that never answers
leaves a stale output, which fails the next read of the other background.
During a read the collar drives the inverse of the expected data on
``A_BIST_DIN``. The macro writes its data inputs whenever its write enable is
high and then returns them, so a write enable stuck at 1 turns the read into a
write of wrong data, which mismatches. Release 1.0 compared only the reads that
the collar's own enable issued, and drove the expected data on reads, so both
faults passed BIST there. A run takes 5,120
operations plus a few cycles of pipeline and start-up, within 6,000 core
cycles. A run that cannot finish (``bist_mode`` low or ``test_mode`` high at
the start, or either changing during the run) ends at once with every fail bit
set, so an interrupted run never reads as a pass. The collar registers a
mismatch flag per byte in the cycle after the macro samples a read and sets its
sticky bit one cycle later, which keeps the path from the macro output to a
flop short. The done toggle flips 10 cycles after the last operation, after
the last fail bit can change.

Floorplan
---------

The outline is 4:1 with the long edges against the neighbours. At 56%
utilization, counted as standard cells plus macros over the core at first
placement, the core is about 6.25 mm\ :sup:`2` (about 1.9 mm\ :sup:`2` of cells
and 1.597 mm\ :sup:`2` of SRAM), so about 5,000 by 1,250 um, with the die about
10 um larger on each side. The outline is fixed from the measured cell area at
RTL freeze.

.. table:: Bands, from south
   :widths: 20 15 65

   ============= =========== ====================================================
   Band          Height (um) Contents
   ============= =========== ====================================================
   store row     119         S0 to S3 west of the middle, S4 to S7 east of it,
                             pins facing north, 20 um apart
   south band    about 120   ingress, loader, store read registers
   bank row S    191         B4 to B7, pins facing north
   channel       about 500   read-data and write registers along both pin edges,
                             crossbars, sequencer, lanes, peak unit, BIST
   bank row N    191         B0 to B3, pins facing south
   north band    about 80    egress and result queue
   ============= =========== ====================================================

Halos of about 10 um on each side of a macro row come out of the neighbouring
band. Each bank row is four 784.5 um macros with three 80 um gaps, about
3.38 mm, centred. The macros block Metal1 to Metal4 and have every pin on
Metal2 along one long edge, so the gaps and the row ends carry the north-south
wiring between bands, and every macro's pin edge faces logic. The gaps carry
soft placement blockages that keep them as routing channels. The lanes (about
0.9 mm\ :sup:`2` of cells) fill the middle of the channel and spill past the
row ends. Ingress pins and ``clk`` are at the middle of the south edge, egress
pins at the middle of the north edge, and the TAP and scan pins on the west
edge.

Clock tree
~~~~~~~~~~

The ``clk`` pin at mid-south feeds a trunk north to the middle of the channel
and a spine east and west along it, on Metal4 and Metal5 at double width and
spacing. A bank's read-data register must capture within 8 ns of the macro
clock, less the 6.4 to 6.7 ns access, 5% derate, 250 ps of uncertainty and the
scan flop's 0.32 ns setup, which leaves about 0.37 ns at the worst table entry.
The macro clock pins are therefore taken about 0.3 ns ahead of the registers'
leaves. ``tck`` has its own small tree at the west end.

Power grid
~~~~~~~~~~

The grid uses Metal5 horizontal straps over the cells and over the macros'
Metal4 supply pins, and TopMetal1 vertical straps about every 100 um, with a VDD
and a VSS trunk along each long edge. The chip's TopMetal2 feeds three taps per
rail on each long edge, at about one sixth, one half and five sixths of the
width, and these six points per rail are the sign-off's power sources.

Budgets
-------

.. table:: Budgets
   :widths: 45 55

   ============================================== ==============================
   Budget                                         Figure
   ============================================== ==============================
   ingress port to first register                 8 - 3.2 - 0.25 = 4.55 ns
   last register to egress port                   8 - 3.6 - 0.25 = 4.15 ns
   bank read into a scan register (setup 0.32 ns) 0.37 ns left, plus the early
                                                  macro clock
   crossbar, read-data to lane input register     one cycle, up to 3.6 mm
   scan-in, scan_en to every scan flop in shift   40 - 18 = 22 ns
   TDI and TMS from the falling edge              20 - 18 = 2 ns
   TDO from the falling edge                      20 - 18 = 2 ns
   static IR drop per rail                        2% at 1.25 times the heavier
                                                  load, so 1.6% at the sign-off
                                                  workload
   hold buffers                                   under 2% of cell area
   BIST                                           6,000 core cycles
   ============================================== ==============================

TDI and TMS are launched by the upstream TAP or the tester on the falling edge
of TCK, so their 18 ns count from that edge and leave 2 ns to the first flop,
which therefore sits at its pin, as does the TDO flop.

Size
~~~~

The block was planned at about 105,000 cells at LANES = 4, the top of its
range, with 12,000 cells for each butterfly lane. Each lane synthesizes to
about 6,300 cells, and the block comes to 85,162 cells, 19% under the plan.
The planned size is therefore corrected to about 85,000 cells at LANES = 4.
Nothing was added to the design to reach the earlier figure and nothing was
cut from it. The target row of the README keeps the figure of the
requirements, about 105,000 cells.

.. table:: Size by unit at LANES = 4, macros not counted
   :widths: 28 12 12 12 12 14

   ========================== ========= ======== ========= ========= ==========
   Unit                       Planned   Cells    Without   Registers Area
                                                 buffers             (um2)
   ========================== ========= ======== ========= ========= ==========
   ingress                    20,000    22,323   21,654    2,581     314,968
   spectrum store             1,500     1,439    1,226     550       34,808
   grid loader                3,000     6,014    5,361     1,505     120,048
   search control                       17       17        5         348
   pass sequencer             2,500     812      801       293       19,233
   bank array                 10,000    3,683    3,315     1,176     83,028
   read crossbar                        4,049    3,403     384       57,570
   write crossbar                       4,083    3,571     309       49,231
   butterfly lane 0           12,000    6,304    6,151     458       78,191
   butterfly lane 1           12,000    6,273    6,124     458       78,284
   butterfly lane 2           12,000    6,251    6,105     458       77,773
   butterfly lane 3           12,000    6,257    6,149     458       77,837
   grid engine borders                  1,455    1,352     0         8,283
   peak unit                  12,000    15,051   14,847    1,264     191,282
   egress                     1,000     1,730    1,542     426       32,921
   BIST controller            4,000     162      162       37        3,003
   BIST collars (16)                    1,724    1,645     392       32,078
   TAP                        1,500     260      254       83        5,562
   test control and top level           122      72        18        1,725
   total, units kept          103,500   88,009   83,751    10,855    1,266,173
   flat synthesis                       85,162   81,687    10,855    1,245,292
   ========================== ========= ======== ========= ========= ==========

The ingress row contains the packet parser, the configuration sets, both
point rotators and the channel accumulator. The plan counted the crossbars
with the bank array, the collars with the BIST controller and test control
with the TAP. The lanes together are 25,085 cells against 48,000 planned,
while the loader and the peak unit came out larger than planned.

The unit rows come from ``make synth-units``, which synthesizes the RTL with
the unit modules kept as hierarchy and counts every cell by its instance path
into ``build/synth/units/unit_cells.txt``. The flat row is ``make synth``,
whose netlist the layout takes and whose count the sign-off records as
``synth_cells``. Both runs are of the RTL at ``a169319`` with the same
libraries, constraints and register rules. Logic is not optimized across
kept borders, and the grid engine level alone holds 1,352 inverters and 103
buffers between its kept modules. The kept-hierarchy total is therefore 2,847
cells (3.3%) above the flat one, 2,064 cells (2.5%) without buffers and 1.7%
in area, with the same 10,855 registers. Test control is left flat in that
run, because the constraints set the mode bits on its synchronizer pins by
their flat names, so its cells are counted with the port buffers and ties of
the top level.

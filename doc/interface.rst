Pandeirox-MBD interface
=======================

The block has two streams in the ``clk`` domain, an IEEE 1149.1 TAP in the
``tck`` domain and the scan ports. Everything that can be seen at the ports
and through the TAP is given here. The arithmetic behind the result fields is
in :doc:`spec`.

Ports
-----

.. table:: Ports (143 signal pins)
   :widths: 16 7 8 12 12 45

   ============= ===== ======= ======== ========= ===================================
   Port          Dir   Width   Edge     Clock     Use
   ============= ===== ======= ======== ========= ===================================
   clk           in    1       south    \         core clock, 8 ns (40 ns in shift)
   rst_n         in    1       south    async     core reset, low
   in_valid      in    1       south    clk       ingress beat valid
   in_first      in    1       south    clk       header beat of a packet
   in_last       in    1       south    clk       last beat of a packet
   in_data       in    64      south    clk       ingress beat
   in_ready      out   1       south    clk       ingress beat taken
   out_valid     out   1       north    clk       result word valid
   out_last      out   1       north    clk       last word of a result
   out_data      out   32      north    clk       result word
   out_ready     in    1       north    clk       result word taken
   tck           in    1       west     \         TAP clock, 40 ns
   trst_n        in    1       west     async     TAP reset, low
   tms           in    1       west     tck       sampled on the rising edge
   tdi           in    1       west     tck       sampled on the rising edge
   tdo           out   1       west     tck       changes on the falling edge
   scan_en       in    1       west     clk       scan enable, 0 outside shift
   scan_in       in    16      west     clk       chain inputs
   scan_out      out   16      west     clk       chain outputs, low while scan_en is low
   ============= ===== ======= ======== ========= ===================================

A beat or a word is transferred in a cycle where its valid and ready are both
high at the rising edge of ``clk``. The block holds ``out_valid``, ``out_last``
and ``out_data`` steady until the word is taken. The source of the ingress
stream may raise and drop ``in_valid`` at any beat, and ``in_valid`` may also
fall before its beat is taken. ``in_ready`` and
``out_valid`` are low while ``rst_n`` is asserted and until its synchronizer
has released, so no transfer happens while the logic behind a port is in
reset. The bench's budgets at the ports are in :doc:`spec`.

Ingress packets
---------------

Every packet begins with a header beat, which has ``in_first`` set, and ends
with the beat that has ``in_last`` set. ``in_first`` is low on every other
beat. Bits 63:60 of the header give the packet type.

.. table:: Packet types
   :widths: 12 20 68

   ====== ================= =================================================
   Type   Packet            Body
   ====== ================= =================================================
   1      period data       256 beats; header bits 5:0 are the period index
   2      configuration     11 beats
   other  none              discarded (see Framing)
   ====== ================= =================================================

In a period data packet, body beat n (0 to 255) carries channel ``n >> 4``.
Bits 31:0 hold point ``2 (n mod 16)`` and bits 63:32 the next point. In every
32-bit value, bits 31:16 are I and bits 15:0 are Q, both two's complement.

.. table:: Configuration body
   :widths: 12 88

   ======== ===================================================================
   Beat     Contents
   ======== ===================================================================
   0        slot of channel c (0 to 7) in bits 7c+6 to 7c
   1        slot of channel c (8 to 15) in bits 7(c-8)+6 to 7(c-8)
   2 to 9   beat 2+j holds the phasor of channel 2j in bits 31:0 and of
            channel 2j+1 in bits 63:32, I and Q in Q1.15
   10       bits 15:0 slope, phase step per point in units of 2\ :sup:`-16`
            turn; bits 22:16 period count P, from 1 to 64
   ======== ===================================================================

Unused bits are ignored. The reset value of both configuration sets is slot
8c for channel c, phasor (32767, 0), slope 0 and P = 64.

Datasets
~~~~~~~~

The ingress expects period index 0 after reset and after every complete or
abandoned dataset, and the next index after each correct period.

.. table:: Period packets
   :widths: 35 65

   ================================== ==========================================
   Case                               Outcome
   ================================== ==========================================
   index 0                            starts a dataset; the active set takes
                                      the pending set first; a partial dataset
                                      is abandoned and counts one error
   index equal to the expected one    period accepted; after the P-th period
                                      the dataset is complete
   any other index                    packet discarded, partial dataset
                                      abandoned, one error
   body shorter or longer than 256    partial dataset abandoned, one error
   last body beat without ``in_last`` partial dataset abandoned, one error on
                                      that beat
   ================================== ==========================================

An abandoned dataset is never searched, and its store half is reused. A period
0 packet that abandons a partial dataset counts one error for the abandonment,
besides any error of its own. Any other malformed packet leaves a partial
dataset open. Every malformed packet counts one error: an
unknown type, a header with ``in_last`` set, a beat without ``in_first`` where
a header is due, a body that ends early (at ``in_last`` or at the next
``in_first``) or goes on past its length (the extra beats are discarded), a
body whose last beat lacks ``in_last`` (the error counts on that beat), a
configuration with P of 0 or above 64, and a period index out of order. A
configuration packet loads the pending set only when it has been taken whole
and correct, so a malformed one never changes it. The error count of a dataset
covers the malformed packets from the completion of the previous dataset, or
from reset, to this dataset's completion, and saturates at 255.

Configuration and datasets meet at the pending set. A configuration packet
that arrives during a dataset changes only the pending set, and applies to the
next dataset whose period 0 is taken after it. The dataset being received and
the one being searched keep the configuration they started with.

Framing
~~~~~~~

The ingress is always in one of three states: expecting a header, inside a
body, or discarding. A beat with ``in_first`` set is parsed as a header in
every state.

.. table:: Framing
   :widths: 20 14 66

   ==================== ============ ===========================================
   State                ``in_first`` Outcome
   ==================== ============ ===========================================
   expecting a header   1            header
   expecting a header   0            malformed, one error; the ingress is
                                     discarding, or expects a header if the
                                     beat has ``in_last``
   inside a body        0            body beat
   inside a body        1            the body ends early: one error, a period
                                     body abandons the partial dataset and a
                                     configuration body leaves the pending set
                                     as it was; the beat is then a header
   discarding           0            dropped without an error; after a beat
                                     with ``in_last`` a header is expected
   discarding           1            header
   ==================== ============ ===========================================

The ingress is discarding after ``rst_n`` and at power-up. A packet that a
reset interrupts is therefore dropped up to its ``in_last`` without an error,
and a header that the source holds through the reset is taken. Every
malformed packet that is discarded ends the same way, at ``in_last`` or at the
next ``in_first``, and its error is counted once, on the beat that made it
malformed.

A beat without ``in_first`` where a header is due is counted and dropped like
a packet of unknown type. It does not abandon a partial dataset, so a later
period packet with the expected index continues that dataset. A header that
cuts a period body short is checked after the abandonment, against expected
index 0. The errors of one beat add up, to three at most (a configuration body
cut short by a period 0 header that has ``in_last``, while a dataset is
partial).

Flow control
~~~~~~~~~~~~

Datasets fill the two store halves alternately. ``in_ready`` is low while the
half that the ingress is filling, or will fill next, still holds a complete
dataset that the loader has not finished reading. It applies to every beat,
configuration packets included. With four lanes a search ends before the next
dataset is complete, so a source at full rate is never stopped. With two lanes
``in_ready`` falls while both halves are full.

Results
-------

Each searched dataset gives one result of four words. ``out_last`` is set on
word 3.

.. table:: Result words
   :widths: 10 15 75

   ====== ======== ==========================================================
   Word   Bits     Contents
   ====== ======== ==========================================================
   0      31:24    8'hA5
   0      23:16    sequence number, from 0 after ``rst_n``, wrapping at 256
   0      15:8     the dataset's error count
   0      7:0      block exponent E
   1      31:16    delay in bins, signed, 8 fraction bits (delay_q8)
   1      15:0     rate in bins, signed, 8 fraction bits (rate_q8)
   2      31:16    amplitude, ``floor(sqrt(P0))`` of the scaled peak
   2      15:0     SNR, peak power over mean power, 8 fraction bits, limited
                   to 65,535
   3      31:0     mean power M of the scaled grid
   ====== ======== ==========================================================

Results leave in the order the datasets were completed. The egress holds two
results besides the one on the port. While all three are waiting, the next
search holds before its result, the store halves stay full and ``in_ready``
falls in turn.

Shared resources
~~~~~~~~~~~~~~~~

.. table:: Requests that meet on one resource
   :widths: 30 70

   ============================== ================================================
   Resource                       Outcome
   ============================== ================================================
   grid bank                      never two accesses in a cycle: the schedule
                                  keeps reads and writes in opposite cosets, the
                                  loader and the read-back run only between
                                  passes, and the RTL asserts it
   store half                     the ingress writes only an empty half and the
                                  loader reads only a full one; a half becomes
                                  empty in the cycle after its last read
   configuration sets             see Datasets above; a set is copied at
                                  period 0 of each dataset, and the loader
                                  latches the copy at load start, so a dataset
                                  that refills a released half never changes the
                                  search in progress
   TAP update against traffic     a MODE update changes the macros' port only
                                  through the enable sequencer; entering
                                  ``bist`` resets the core, which drops every
                                  dataset and result in progress; BIST_START
                                  outside ``bist`` ends at once as a failed run
   ============================== ================================================

TAP
---

The TAP follows IEEE 1149.1. Its controller runs on the rising edge of
``tck`` and is reset asynchronously by ``trst_n``. ``tdo`` comes from a flop on
the falling edge and is low outside Shift-IR and Shift-DR. The instruction
register has 4 bits, captures 0001 and shifts least significant bit first.
Instruction and data registers update on the falling edge of ``tck`` in
Update-IR or Update-DR, as IEEE 1149.1 asks, so ``tck`` may stop low in any
state. Test-Logic-Reset, reached by ``trst_n`` or by five clocks with ``tms``
high, selects IDCODE and clears the mode register, at once under ``trst_n``
and on the falling edge of ``tck`` in that state otherwise. The
block has no boundary register, so the chip's boundary scan lies outside it.

.. table:: Instruction map
   :widths: 14 16 14 56

   ========== ============= ======= ==============================================
   IR         Instruction   Length  Data register
   ========== ============= ======= ==============================================
   0001       IDCODE        32      32'h15A4D001 (version 1, part 5A4D,
                                    manufacturer field 0 for the chip to assign)
   0010       MODE          2       bit 0 ``test_mode``, bit 1 ``bist_mode``;
                                    captures the current mode, updates it
   0011       BIST_START    1       captures 0; an update with 1 requests a run
   0100       BIST_STATUS   17      bit 0 done, bits 16:1 fail bits; capture only
   all others BYPASS        1       captures 0
   ========== ============= ======= ==============================================

``done`` is 1 once a run requested after the last ``trst_n`` has ended, and 0
from the request until that run ends. A BIST_START update while a run is
outstanding is ignored. A run requested while ``test_mode`` is set, or while
``bist_mode`` is clear, ends at once with every fail bit set, and so does a run
during which ``bist_mode`` falls or ``test_mode`` rises. Because the mode bits
reach ``clk`` through synchronizers, the BIST_START update must follow the MODE
update by at least two ``tck`` cycles, which an ordinary IR and DR scan always
gives. Fail bit i (BIST_STATUS bit i+1) belongs
to grid bank Bi for i from 0 to 7 and to store macro S(i-8) for i from 8 to 15.
The fail bits are stable while ``done`` is 1, and a run that starts clears
every fail bit. After ``rst_n`` alone the status is unchanged and no run
starts.

Modes are selected through MODE: 00 is ``func``, 01 ``test_mode`` for scan
shift and capture (with ``scan_en``), 10 ``bist``. With both bits set the
macros stay disabled. A BIST run is requested with BIST_START in ``bist`` mode
and read with BIST_STATUS.

Resets
------

.. table:: What each reset does, seen at the ports
   :widths: 14 86

   ======== ===================================================================
   Reset    Visible effect
   ======== ===================================================================
   rst_n    at least 16 ``clk`` cycles; ``in_ready`` and ``out_valid`` fall at
            once; ``in_ready`` rises on the third ``clk`` edge after release; the configuration
            sets return to their reset value, both store halves empty, queued
            results are lost and the sequence number restarts at 0; the
            ingress discards up to the next ``in_last`` or ``in_first``
            without an error; the TAP, the mode and the BIST status are kept
   trst_n   at least 3 ``tck`` cycles; the TAP goes to Test-Logic-Reset with
            IDCODE, the mode returns to ``func``, a BIST run stops, ``done`` reads
            0 and the fail bits are cleared; streams and results are unaffected
            unless the mode was ``bist`` or ``test_mode``
   mode     while ``bist_mode`` is set outside ``test_mode``, the core is held
            in reset as by ``rst_n``: ``in_ready`` and ``out_valid`` are low from
            the third ``clk`` edge after the MODE update; every exit from
            ``test_mode`` or ``bist_mode`` (a MODE update, Test-Logic-Reset or
            ``trst_n``) resets the core for two cycles, so ``in_ready`` and
            ``out_valid`` are low up to the fifth ``clk`` edge after the update,
            and beats are taken from the sixth; after an exit from ``test_mode``
            they carry no meaning before the third; after ``trst_n`` the edges
            count from its assertion, and ``in_ready`` rises on the third; the
            update is the falling ``tck`` edge of Update-DR or Test-Logic-Reset;
            the sequence number restarts at 0. When ``trst_n`` falls within two
            ``clk`` edges of a MODE update into ``bist`` or ``test_mode``, the
            core may never see the mode and is then not reset; later it is
            reset as on any exit, never in part
   ======== ===================================================================

In ``test_mode`` the core sees ``rst_n`` directly and the streams carry no
meaning, so the source must hold ``in_valid`` low, and the sink ``out_ready``
low, until the fifth ``clk`` edge after ``test_mode`` is cleared. Scan shifting
loads the BIST controller, the collars' fail bits and the ``clk`` ends of the
start and done toggles, so ``trst_n`` must be asserted after a scan session
before BIST is run or its status is read.
Test-Logic-Reset clears the mode register on the falling edge of ``tck``
after the controller enters it, which from Run-Test/Idle follows the third
rising edge with ``tms`` high.

``trst_n`` must be asserted at power-up, because the mode register has no
power-on value of its own. SRAM contents are never reset.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``test_mode``
set through MODE. In shift ``scan_en`` is high and ``clk`` runs at 40 ns. In
capture ``scan_en`` is low and ``clk`` runs at 8 ns. The chain order is handed
off as a file beside the netlist.

Integration notes
=================

Pandeirox-MBD is handed to chip integration as one hardened block,
``pandeirox_mbd``, with its routed database, GDS, LEF, Liberty views, netlist,
SPEF, SDC by mode, chain order and TAP instruction map. The TAP instruction
map is in :doc:`interface`. The other views come from the routed design and
are not built yet.

Placement in the chip
---------------------

The block is a 4:1 strip with its long edges against its neighbours: the
cross-correlator array on the south edge and the host interface on the north
edge. Ingress pins and ``clk`` are at the middle of the south edge, egress pins
at the middle of the north edge, and the TAP and scan pins on the west edge.
Signals use Metal1 to Metal5. The block's grid ends on TopMetal1, and the chip's
TopMetal2 must feed three taps per rail on each long edge, at about one sixth,
one half and five sixths of the width. Those six points per rail are the
sources at which the block's IR drop is signed off, so a chip grid that feeds
the block elsewhere must be analysed again.

Clocks and resets
-----------------

``clk`` runs at 125 MHz in every mode but scan shift, where it runs at
25 MHz. ``tck`` runs at 25 MHz and is asynchronous to ``clk``. ``trst_n`` must be
asserted at power-up for at least three ``tck`` cycles, because the mode
register has no power-on value, and ``rst_n`` for at least 16 ``clk`` cycles.
Both resets may be asserted at any time and in any order.

Ingress source
--------------

The block has 143 signal pins, of which the ingress stream takes 68 on the
south edge. The correlator array must drive ``in_first`` high on the header
beat of every packet and low on every other beat, within the same 3.2 ns as
``in_valid`` and ``in_last``. Where the source is not reset with the block, it
must hold its beat through ``rst_n``, as valid/ready requires, and then go on
with the same stream. The block drops the rest of an interrupted packet
without counting an error and takes the next header whole, so no packet needs
to be sent again. A core reset still returns the configuration sets to their
reset value and loses the dataset in progress. The source should therefore
send a configuration packet next, and the period packets after the
interrupted one count as errors until the next period 0.

TAP chaining
------------

The TAP is meant to be chained with the chip's other TAPs. ``tdi`` and ``tms``
are sampled on the rising edge of ``tck`` and must be launched on the falling
edge by the upstream TAP or the tester, with 18 ns of the 40 ns period used
outside the block. ``tdo`` changes on the falling edge and is valid 2 ns after
it at the pin. The IDCODE's manufacturer field is 0 and is set for the chip by
the ``IDCODE`` parameter of the top module. The block has no boundary register.

Test
----

Scan uses ``test_mode`` (MODE = 01) with ``scan_en`` high to shift at 25 MHz and
low to capture at 125 MHz. ``scan_out`` is low whenever ``scan_en`` is low, so
chains of several blocks can be joined outside. Memory BIST runs on all 16
macros at 125 MHz: load MODE = 10, shift BIST_START with 1, and poll
BIST_STATUS until bit 0 is set. A run takes about 5,130 ``clk`` cycles. An
interrupted run reports every macro failed.

Budgets at the ports
--------------------

.. table:: Port budgets
   :widths: 30 20 50

   ========================= =========== =======================================
   Ports                     Budget      Condition outside the block
   ========================= =========== =======================================
   in_*, in_ready            3.2 ns      of 8 ns, driven by sg13g2_buf_2, 20 fF
   out_*, out_ready          3.6 ns      of 8 ns, sg13g2_buf_2, 20 fF
   tms, tdi, tdo             18 ns       of 40 ns from the falling edge, 50 fF
   scan_en, scan_in,         18 ns       of 40 ns in shift, 50 fF
   scan_out
   ========================= =========== =======================================

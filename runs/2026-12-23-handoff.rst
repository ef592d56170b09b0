Hand-off views against the block
================================

``make handoff`` wrote every hand-off view of the routed block of the RTL at
``a169319``, in the clean clone of the whole sign-off run of
``2026-12-23-make-signoff.rst`` after it was brought to ``b4734b8``, whose
layout inputs are the same, so no stage was redone. ``make handoff-check``
then compared the views with the block. Both took 156 s together at four
threads. Every check passed.

.. table:: Views
   :widths: 30 70

   ========================== ======================================================
   View                       Contents
   ========================== ======================================================
   database, DEF, GDS         copies of the routed database as signed off
   LEF                        outline, 143 signal pins, obstructions on Metal1 to
                              Metal5, six TopMetal1 pins per supply on the edge
                              trunks, each over one tap point
   Liberty                    slow, typical and fast models, each written in a
                              session of its own from the routed netlist and the
                              parasitics of its corner, from the func constraints without
                              driving cells and with the scan ports free
   netlist                    with and without fill, decap and antenna cells
   SPEF                       nominal extraction (typical), and maximum RC
                              (slow) and minimum RC (fast) scaled from it
   SDC                        one standalone file for each of the five modes
   chain order                16 chains, 10,706 flops in shift order, 13 lockups
   ========================== ======================================================

The first entry of the clock-to-``out_valid`` rise table is 3.39, 2.11 and
1.39 ns in the slow, typical and fast models, so the corners are distinct.
The kit has one calibrated set of extraction rules, which gives the nominal
SPEF. The sign-off reads those rules as nominal and times its slow corner with
1.12 times their capacitance and its fast corner with 0.88 times, so the
maximum and minimum RC views are the nominal one with every capacitance
scaled by those factors (``scripts/scale_spef.py``, 110,523 nets). They are
derived, not extracted.

Model against flat timing
-------------------------

The block was timed once through its slow model in its place, with the ports
driven and loaded as the constraints say, and once flat from the routed
netlist and the maximum-RC SPEF, in func and shift. Port delays count from the clock port on
both sides, because the model has no register pin to count from, so these
slacks are not sign-off slacks. A difference between the sides is the
difference of the port's arc. The tolerance is 0.05 ns plus 0.25 ns per pF on
the port's net::

    timing compare: all 490 judged rows within tolerance

.. table:: Largest differences (ns)
   :widths: 10 16 12 12 12 12 12

   ====== ================ ======== ======== ======== ========== =========
   Mode   Port             Check    Flat     Model    Difference Tolerance
   ====== ================ ======== ======== ======== ========== =========
   func   ``in_data[45]``  setup    3.988    3.896    -0.092     0.126
   func   ``in_data[45]``  hold     -0.896   -0.808   +0.088     0.126
   func   ``in_data[47]``  setup    3.699    3.622    -0.077     0.133
   func   ``in_data[31]``  setup    3.418    3.359    -0.059     0.124
   func   ``out_data[0]``  output   -0.449   -0.452   -0.003     0.055
   shift  ``scan_in[0]``   setup    22.650   22.652   +0.002     0.051
   shift  ``scan_out[0]``  output   3.004    3.003    -0.001     0.063
   ====== ================ ======== ======== ======== ========== =========

The outputs, scan ports and TAP ports agree within 3 ps. The model leaves out
the following:

- The wire resistance of a port's net, which it carries as one capacitance.
  On the long ingress nets (0.27 to 0.30 pF at nominal) that makes it up to
  0.09 ns pessimistic for setup and as optimistic for hold. The first buffer of
  ``in_data[45]`` stands far from its pin, and the pin's slew is 0.86 ns.
- The bounds on ``rst_n`` and ``trst_n``, which count clock latency that an
  arc from the clock pin cannot carry. These four rows are listed as not
  judged. In shift, flat timing has ``rst_n`` at every flop's reset 1.46 ns
  inside its 8 ns bound, through the test-mode bypass, which the func-mode
  model does not hold.
- Exceptions with ``-through`` or ``-to``, which bound paths between
  ``clk`` and ``tck`` and touch no port arc.
- Every path inside the block.

Abstract and constraints
------------------------

::

    pass  outline          die 0.0 0.0 4737.6 1202.04, abstract 0.0 0.0 4737.6 1202.04 (um)
    pass  signal pins      143 pins, each on the database's layer and rectangle
    pass  supply VDD       6 open pins on the trunks, one at each of 6 sources
    pass  supply VSS       6 open pins on the trunks, one at each of 6 sources

Each mode's SDC loads in a fresh session with only the hand-off views and the
kit's libraries, and read back it gives the same 2 clocks and 212 port delays
(278 in shift).

Each check was seen to fail on an altered view in a scratch folder: 0.2 ns
added to the ``in_valid`` setup table of the slow model (two misses, in func
and shift), the LEF's size cut by 10 um and ``in_valid`` moved by 2.4 um
(``MISS outline`` and ``MISS signal pins``), ``scan_in[3]`` renamed in one
input delay of the shift SDC (the file loaded with a warning and the read
back reported the lost delay), and a LEF written before its TopMetal1
obstructions were cut around the supply pins.

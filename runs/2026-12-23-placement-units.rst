Placement by unit
=================

The placement of the RTL frozen at ``a169319`` (``4_place.def`` of the flow
at ``00962ed``, 104,551 cells after repair) was read unit by unit with
``scripts/placement_units.py``, run in OpenROAD's Python. The placed layout
shows two dense blocks of cells beyond the ends of the bank rows. The west
block is the ingress and the east block is the lanes with their input
registers. Placement regions that pull the lanes into the middle of the
channel shorten the read crossbar but cost more than they gain, so the flow
is left as it is.

Cells by unit
-------------

A cell whose name begins with a unit's instance name belongs to that unit.
Only 21,080 cells are named so, most of them registers. Every other cell
takes the unit that is most common among the cells it shares a net with,
counting only nets of at most 40 pins and leaving out scan, reset and clock
pins. This is repeated until no cell changes (28 rounds), so that chains of
unnamed logic and repair buffers are reached from their registers. The 17
cells left over are the 16 scan input buffers at the west edge and the
inverter of the falling TCK edge for ``tdo``, which connect only to ports
and clock pins.
``pictures/place_units.png`` colours every standard cell by its unit. Macros
are dark grey with a light outline, and the ports are white squares.

.. table:: Colours of ``place_units.png``
   :widths: 25 45 30

   ================ ===================================== ============
   Unit             Cells                                 Colour
   ================ ===================================== ============
   ingress          ``u_ingress``                         orange
   store            ``u_store``                           brown
   loader           ``u_loader``                          yellow
   lanes            ``u_engine.g_lane``                   red
   read crossbar    ``u_engine.u_read_crossbar``          magenta
   write crossbar   ``u_engine.u_write_crossbar``         pale pink
   banks            ``u_engine.u_banks``                  blue
   sequencer        rest of ``u_engine``                  purple
   peak             ``u_peak``                            green
   egress           ``u_egress``                          cyan
   tap              ``u_tap``                             white
   bist             ``u_bist``                            lime
   test control     ``u_test_control``                    lavender
   search control   ``u_search_control``                  teal
   scan             scan-out gates and lockup latches     light grey
   ================ ===================================== ============

The bank rows run from x = 680 um to 4,058 um. Beyond them the core is free
of macros for 670 um at each end, 0.79 mm2 each over the full core height.

.. table:: Units as placed (x in um, cells beyond each end of the bank rows)
   :widths: 20 12 14 12 12 12

   ================ ======== =========== ======== ======== ========
   Unit             Cells    Area (um2)  Mean x   West     East
   ================ ======== =========== ======== ======== ========
   ingress          24,401   367,383     438      21,362   0
   lanes            22,220   306,701     4,078    0        14,302
   peak             17,739   231,595     2,285    0        0
   loader           8,801    160,206     2,743    0        0
   banks            9,119    156,546     2,449    0        0
   read crossbar    10,045   113,242     3,761    0        3,946
   store            3,624    69,891      2,154    102      91
   egress           2,276    42,559      1,448    0        0
   write crossbar   1,801    32,625      2,735    0        0
   sequencer        1,488    29,243      2,053    0        129
   tap              295      5,978       1,074    38       0
   ================ ======== =========== ======== ======== ========

Ends of the bank rows
---------------------

The west end holds 0.274 mm2 of cells, 98.3% of it ingress. The east end
holds 0.230 mm2, 80.5% lanes and 17.9% read crossbar. On nets of up to 40
pins, the cells at the west end reach the rest of the ingress in the middle
(402 pins) and the store logic and store macros (113 and 112 pins). Those at
the east end reach the rest of the lanes (873 pins), the read crossbar (204)
and the store (121 and 92).

Neither block is drawn there by its ports. The west end reaches the TAP
through 25 pins and the scan ports through 32, and the TAP's own cells sit at
x = 1,074 um on average. The ingress lies 1.5 to 2 mm west of its stream pins
at mid-south. Only 44 of its cells are near them, and its inputs are buffered
across that distance (``net12237``, 2,083 um). The cause is area. At 56%
utilization in a 4:1 outline the two ends are the largest free areas, and
the placer spreads cells to its 0.62 density over the whole core. It fills
them with the two largest blocks whose outside interface is narrow. The
ingress needs only its input stream and one visibility per channel to the
store. The lanes are four multipliers whose only outside wires are the two
crossbars. The channel between the bank rows is then taken by the peak unit,
the banks' own registers, the write crossbar and the egress.

Crossbar and lane wires
-----------------------

Lengths are Manhattan distances from the launching register to the
capturing register's D pin (or the macro pin), following the logic between
them. Scan inputs are not followed.

.. table:: Register to register as placed (um)
   :widths: 30 10 10 10 40

   ============================= ======= ======== ======== ==============================================
   Crossing                      Pairs   Longest  Median   Longest pair
   ============================= ======= ======== ======== ==============================================
   bank read data to lane inputs 4,096   4,035    1,658    ``g_bank[4].read_data[3]`` (834, 497) to
                                                           ``u_read_crossbar.upper[99]`` (4,472, 894)
   lane inputs to lane registers 12,114  646      255      ``u_read_crossbar.upper[23]`` (3,705, 682) to
                                                           ``g_lane[0]`` ``ii_low[12]`` (4,109, 440)
   lane outputs to write         384     1,224    373      ``g_lane[1].upper_out[30]`` (3,698, 539) to
   crossbar                                                ``g_slot[1].data_register[62]`` (2,565, 629)
   write crossbar to bank write  2,048   1,886    484      ``g_slot[1].data_register[59]`` (3,599, 641)
   registers                                               to ``g_bank[4].write_register[59]``
                                                           (1,778, 576)
   bank write registers to       512     2,235    696      ``g_bank[0].write_register[4]`` (2,746, 701)
   macro inputs                                            to ``u_bank0.u_macro`` ``A_DIN[4]`` (728, 919)
   ============================= ======= ======== ======== ==============================================

The read crossing spans 4.0 mm against the 3 mm of the plan, because the
lane input registers sit at the east end and bank 4 is the westmost south
bank. The longest single net on those paths is ``net20503`` (1,837 um, a
repair buffer driving four pins). With ideal clocks the crossing still has
+1.745 ns at the slow corner (``scripts/crossbar_slack.tcl``). The bank
write registers follow the write crossbar to the middle, so the wires from
them to bank 0 and bank 4 run up to 2.2 mm.

.. table:: Longest lane nets, half perimeter
   :widths: 45 10 10 35

   ============================================ ======== ====== ======================
   Net                                          Length   Pins   Driver at (um)
   ============================================ ======== ====== ======================
   ``net27156``                                 1,279    2      (4,541, 1,041)
   ``u_engine.g_lane[2].u_lane.lower_out[30]``  1,084    6      (3,530, 690)
   ``u_engine.g_lane[1].u_lane.upper_out[29]``  1,056    5      (3,704, 546)
   ``net13344``                                 994      4      (4,257, 1,087)
   ``net23501``                                 989      4      (4,244, 1,091)
   ``u_engine.g_lane[0]`` ``product_q[15]``     961      6      (3,812, 830)
   ============================================ ======== ====== ======================

.. table:: Longest nets, half perimeter
   :widths: 25 10 10 55

   ================== ======== ======= =================================================
   Net                Length   Pins    Note
   ================== ======== ======= =================================================
   ``clk``            5,364    4,423   ideal clock, before the tree is built
   ``port_net27093``  4,944    2       ``scan_in[4]`` to its chain's first flop, lane 2
   ``port_net27094``  4,160    2       ``scan_in[5]`` to its chain's first flop, lane 0
   ``port_net27095``  3,803    2       ``scan_in[6]`` to its chain's first flop, loader
   ``_001352_``       3,009    513     the loader's gated clock
   ``_001358_``       2,389    129     the store's gated read clock
   ``net15837``       2,257    3       BIST fail flag to the TAP's synchronizer
   ================== ======== ======= =================================================

The scan input nets are long because stitching by location starts some
chains far from the west edge. They are shift paths, timed at 25 MHz.

Placement regions
-----------------

The lanes were held in a region centred between the bank rows. The region
was added to a copy of ``3_scan.odb``, and the placement stage was run again
on it with its own script and four threads, nothing else changed. Region A takes the lanes' and lane input registers' named cells
in a box 1,800 um wide over the 451 um channel, with the change below added
to the floorplan script.
Region B adds the write crossbar in a box 2,400 um wide. Regions C and E take
every cell of the lanes and read crossbar by the unit list above, in boxes
1,800 and 2,600 um wide. A suggested region instead of an inclusive one (D)
gave the same placement as C to the last digit.

.. code-block:: tcl

   # lanes between the bank rows
   set lane_region_width 1800.0
   set lane_region [odb::dbRegion_create $block lanes]
   odb::dbBox_create $lane_region [to_dbu [expr {$middle - $lane_region_width / 2.0}]] [to_dbu $channel_bottom] \
     [to_dbu [expr {$middle + $lane_region_width / 2.0}]] [to_dbu $channel_top]
   foreach inst [$block getInsts] {
     set name [$inst getName]
     if {[string match {u_engine.g_lane*} $name] || [string match {u_engine.u_read_crossbar.*} $name]} {
       $lane_region addInst $inst
     }
   }

.. table:: Placement stage with and without a lane region
   :widths: 34 11 11 11 11 11

   ================================== ======== ======== ======== ======== ========
   Figure                             None     A        B        C        E
   ================================== ======== ======== ======== ======== ========
   worst setup slack (ns)             -0.08    -0.40    -1.41    -3.30    -3.40
   total negative slack (ns)          -0.13    -8.39    -33.20   -165.74  -186.19
   worst hold slack (ns)              -0.62    -0.51    -0.53    -0.56    -0.59
   utilization                        56%      57%      57%      57%      57%
   half perimeter, legalized (m)      6.27     9.40     9.67     7.59     8.31
   read crossing, longest (um)        4,035    2,956    3,135    2,700    2,805
   read crossing, median (um)         1,658    1,217    1,342    1,180    1,233
   read crossing slack (ns)           +1.745   +1.405   +1.318   +1.997   +1.234
   lane inputs to lanes, longest (um) 646      552      619      1,100    1,138
   lane inputs to lanes slack (ns)    +0.439   -0.300   -0.131   -3.297   -1.629
   write crossbar to banks (um)       1,886    3,333    2,281    2,479    3,017
   peak unit, mean x (um)             2,285    4,275    385      4,165    4,274
   egress, mean x (um)                1,448    4,408    271      4,210    4,574
   ================================== ======== ======== ======== ======== ========

Slack is the placement's own, with ideal clocks at the slow corner, from the
stage's report and ``crossbar_slack.tcl``. Every region shortens the read
crossing by a fifth to a third, but the units it displaces move to the ends
instead. The peak unit and the egress go to an end, the egress 1.8 to 2.2 mm
from its pins at mid-north, and in B the ingress moves to the east end. The
lanes, squeezed into the 451 um channel, lose up to 3.3 ns inside their
multipliers. In C the stage's worst path (lane 0, ``ii_low[24]``) has slews
of 0.7 to 1.1 ns. With named cells only (A and B), cells outside the region
are kept out of it, so the lane logic spills into the north and south bands.
No region was kept. The read crossing keeps its 4 mm and its +1.745 ns at
placement, and the routed block of ``a169319`` closed every mode
(``2026-12-23-signoff.rst``).

Pictures
--------

``pictures/final.png`` was drawn again from the routed block of ``a169319``
(route 3 in the runs table) and ``pictures/place.png`` from the placement
read above, both 1,200 px wide. Fill and the other physical-only cells are
left out. The cells are painted in one muted colour, and the TopMetal1 straps, the supply trunks on both long edges and,
in the routed picture, the clock trunk, spine and tap nets (``clk``,
``clock_trunk``, ``clock_spine*``, ``clock_tap*``, in yellow) are laid over
them. The 1 um Metal5 mesh of the core is not drawn by the viewer at any
scale, so it is missing from both pictures.

Not checked
-----------

No region variant was taken through the clock tree or routing, so their
routed timing is unknown. The wire lengths are between cell centres and
macro pin centres, not routed lengths. The unit of an unnamed cell is an
estimate from its connections, and a repair buffer between two units goes
to the one with more neighbours.

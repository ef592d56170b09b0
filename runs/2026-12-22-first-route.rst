First routed block
==================

The committed flow took the four-lane netlist from synthesis through scan
stitching, clock tree, routing, ECO, fill and the GDS merge in ``build/pnr``
(``make gds``, four threads, about 8 minutes after synthesis), at commit
``a0a9ec3``.

.. table:: Stages
   :widths: 22 12 10 12 20 10 14

   =================== ========= ======== ========= =================== ====== ==========
   Stage               WNS (ns)  TNS      Hold (ns) Overflow            DRC    Area (mm2)
   =================== ========= ======== ========= =================== ====== ==========
   placement, chains   -0.25     -3.16    -0.60     \-                  \-     1.526
   routed, extracted   +0.18     0        +0.08     none on real tracks 0      1.619
   final, with fill    +0.18     0        +0.08     \-                  0      1.619
   =================== ========= ======== ========= =================== ====== ==========

Slack is in ``func`` at the slow corner for setup and the fast corner for hold,
on the flow's own extraction. Area is the standard cells without fill. The
global router's estimate left 1,914 tracks over its adjusted capacity along
the bank rows' pin edges, all within the real tracks, and detailed routing
ended with no marker. Antenna repair inserted 58 diodes and 404 jumpers.

Three faults were found and mended on the way.

- Chain check: with the chains stitched straight after global placement, one
  flop left in a bank gap was moved more than 200 um across a band border by
  legalization, so a chain crossed bands without a lockup latch. The
  placement is now legalized before stitching; the chain check then passed
  with 18 latches.
- Router markers: the first routed run had 2,829 markers, all on VDD and VSS
  in TopMetal1 and TopVia1. The supply pins still spanned the full straps after
  the trunks trimmed them, and bridge vias overlapped the grid's own via
  stacks. Trimming the pins and removing the overlapped cuts took the count to
  zero.
- Names: the sign-off run could not read the routed netlist, because the
  clock trunk and macro clock buffers had the names of the nets they drive.

.. table:: Clock arrival, routed
   :widths: 40 30 30

   ====================================== ================ ================
   Registers                              Slow, ns         Fast, ns
   ====================================== ================ ================
   input-port registers (809)             2.18 to 2.28     1.03 to 1.11
   output-port registers (38)             2.20 to 2.25     1.06 to 1.08
   bank read registers (512)              2.24 to 2.47     1.07 to 1.29
   every clk register (10,685)            2.15 to 2.54     1.02 to 1.34
   ====================================== ================ ================

The bank macros' clocks lead their capture registers by 0.26 to 0.93 ns at
the slow corner, so the early macro clock of design review R11 is in place,
though unevenly: bank 7 and store 5 lead by about 0.9 ns, and stores 4, 6 and
7 lead by 0.15 to 0.27 ns. The hold-buffer check
(``scripts/check_hold_buffers.tcl``) counts 3,380 hold cells of 0.040 mm2,
2.49% of the standard-cell area, against the limit of 2%. Only 509 of them,
0.41%, drive a macro input: routing repairs hold with a 0.1 ns margin
everywhere rather than only at the macro inputs. Only ``func`` was timed by the flow; the
other modes are left to the sign-off run.

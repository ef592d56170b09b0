Reset bypass built as gates
===========================

A crossing check on a trial netlist, written from the synthesized netlist
into an unplaced layout, passed 16 of 17 items. The reset item failed::

    reset/rst_n: in func and bist, rst_n reaches 1,799 clk flops and the
    enables of two ingress clock gates directly

The scan bypass of the reset synchronizer (``bypass ? rst_n : stage2``) had
been built as AND-OR gates that keep ``rst_n`` in the term with the
synchronized reset, so the raw reset reached the flops past the synchronizer
in every mode. With an instantiated multiplexer cell in its place the same
trial passed 17 of 17. The reset synchronizer and the BIST reset choice in
test control now use the cell (commit ``e21b9eb``). The check was repeated
only on the trial netlist. The crossing check of a whole sign-off run on the
routed design has not been made yet.

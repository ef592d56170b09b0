include = "signoff/pandeirox_mbd_eco2.limits.toml"
# release 1.2: the patched copy of the sources that make eco2-src writes
design = "build/eco2/src/design.json"
# a flat block of 108,000 cells outlasts the default tool time-outs
patience = 3

# build folders: the resynthesized patched RTL and the ECO layout, which starts from the 1.1 layout
[vars]
synth_dir = "build/eco2/synth"
pnr_dir = "build/eco2/pnr"
start_dir = "build/eco1/pnr"

[files]
synth = "$synth_dir/pandeirox_mbd.v"
def = "$pnr_dir/final.def"
gds = "$pnr_dir/final.gds"

# modes, selected in the constraints by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/pandeirox_mbd.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pandeirox_mbd.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/pandeirox_mbd.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/pandeirox_mbd.sdc"]
vars = { SIGNOFF_MODE = "bist" }

[[mode]]
name = "tap"
sdc = ["constraints/pandeirox_mbd.sdc"]
vars = { SIGNOFF_MODE = "tap" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement after a first placement; scan_out is each chain's last flop ANDed with scan_en, so it is low while scan_en is held at 0, as the RTL ties it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a shift cycle where a chain passes between bands or ends of the block, or jumps over 300 um, because those clock branches can differ by more than the shift hold margin"

# crossings between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mode*"]
reason = "test_mode and bist_mode change only on a tck update or trst_n, and each enters clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle*"]
reason = "the BIST start request is a toggle, so one bit crosses into clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_toggle*"]
reason = "BIST completion is a toggle, so one bit crosses into tck through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_collar.fail$*"]
reason = "each sticky fail bit crosses into tck through its own two-stage synchronizer and is stable from done until the next start"

# resets
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "trst_n is the TAP's own asynchronous reset, asserted at power-up; the state register has no release synchronizer in tck, so trst_n is released with tms high or with tck held, as the integration notes require (IEEE 1149.1 recommends tms high while TRST* rises), and no state bit can leave reset apart from the others"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released into clk through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift", "capture", "tap"]
reason = "with test_mode set or free the reset synchronizers are bypassed, so the tester drives every clk flop's reset directly while the clock is stopped"

[power]
workload = "test=workload"
from_ns = "column_pass_start_ns"
to_ns = "column_pass_end_ns"
# the chip's TopMetal2 taps on the edge trunks, at 1/6, 1/2 and 5/6 of the width
sources.VDD = [["TopMetal1", 789.76, 9.00], ["TopMetal1", 2368.80, 9.00], ["TopMetal1", 3947.84, 9.00], ["TopMetal1", 789.76, 1193.04], ["TopMetal1", 2368.80, 1193.04], ["TopMetal1", 3947.84, 1193.04]]
sources.VSS = [["TopMetal1", 789.76, 29.00], ["TopMetal1", 2368.80, 29.00], ["TopMetal1", 3947.84, 29.00], ["TopMetal1", 789.76, 1173.04], ["TopMetal1", 2368.80, 1173.04], ["TopMetal1", 3947.84, 1173.04]]

# deliberate faults that the project's own checks must catch, planted in the patched copy
[[fault]]
patch = "tests/faults/eco2_collar_enable_stuck.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/eco2_macro_enable_stuck.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/eco2_write_enable_stuck.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/eco2_read_enable_stuck.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/eco2_bist_broken_bit.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/eco2_tap_rising_mode.patch"
fails = "bench:run/test=tap"

[[fault]]
patch = "tests/faults/eco2_unreset_ready.patch"
command = "make eco2-fourstate"
says = "FAIL power_up"

# the extra rules run on one core and take hours at this size; a release runs without them too
[decks]
extra_rules = false

# ECO size: eight TAP registers move to the falling edge of tck, which reconnects their clock pins and
# renames them; one inverter, a copy of the one that clocks tdo, drives them, since the fanout limit of 8
# bars hanging them on tdo's. The patch stage adds that inverter alone (its load repair added nothing),
# and the finish stage found no setup or hold miss in any mode at either corner and repaired nothing.
# The figures count a renamed register as removed under its 1.1 name and added under its 1.2 name, so
# the bounds are the eight registers and the inverter added, and the eight registers removed.
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 8

# BIST of all 16 macros, as for 1.0 and 1.1
[[goal]]
figure = "bench_bist_cycles"
max = 6000

# the ECO against the 1.1 routed layout
[frozen]
start = "$start_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # retyped: the TAP's instruction, mode and start registers, now on the falling edge of tck and named so
  "u_tap.instruction*",
  "u_tap.mode*",
  "u_tap.bist_start_toggle*",
  "u_tap.started*",
  # added: the inverter that clocks them
  "eco2_clock_1",
]
reason = "release 1.2 is a functional ECO on the 1.1 routed layout: the TAP's instruction, mode and BIST start registers keep their places and move to the falling edge of tck, clocked by a new inverter beside them; all else is held, with fill taken out and put back only around the new cells"

include = "signoff/pandeirox_mbd.limits.toml"
design = "design.json"
# a flat block of 108,000 cells outlasts the default tool time-outs
patience = 3

# build folders, moved with -D for a trial layout
[vars]
synth_dir = "build/synth"
pnr_dir = "build/pnr"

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

# deliberate faults that the project's own checks must catch
[[fault]]
patch = "tests/faults/bist_broken_bit.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/unreset_ready.patch"
command = "make fourstate"
says = "FAIL power_up"

# the extra rules run on one core and take hours at this size; a release runs without them too
[decks]
extra_rules = false

# Pandeirox-MBD

Pandeirox-MBD is the multiband delay-rate fringe search engine of a VLBI
navigation correlator chip. It takes cross-spectra of 16 channels from the
correlator array on a 64-bit stream, forms one visibility per channel and
accumulation period, and searches each dataset of 16 channels by 64 periods
with a two-dimensional transform of a 128 by 64 grid held in eight SRAM banks.
The interpolated delay and rate, amplitude, SNR and mean power leave on a
32-bit stream. It is one flat block, `pandeirox_mbd`, in IHP SG13G2 at 125 MHz,
with 16 SRAM macros, full scan, memory BIST of every macro and an IEEE 1149.1
TAP.

![routed block of release 1.2: macros, standard cells, clock trunk in yellow, supply straps](runs/pictures/final-1.2.png)

**Release 1.2 (commit `763f14c`, figures from a clean checkout built at `21b7aad` and judged again at `763f14c`, which changes no build input) is not signed off.** It is a functional ECO
of release 1.1 so that the TAP acts as IEEE 1149.1 asks: the instruction, the
MODE register and the BIST_START request update on the falling edge of `tck`
in Update-IR and Update-DR, and Test-Logic-Reset selects IDCODE and clears
the mode on the falling edge in that state. Release 1.1 did so on the rising
edge that leaves the state, so a tester that stopped `tck` low after a MODE
write, or after five `tms` ones into Test-Logic-Reset, left the mode as it was:
the core stayed in BIST or scan mode and took no dataset. The change is the
patch `eco/tap_update_edge.patch`, applied after the 1.1 patch to a copy of
the sources and brought into the 1.1 routed layout by the same scripted ECO
stages, so `rtl/`, `tb/` and the 1.1 patch still build releases 1.0 and 1.1
unchanged. The eight TAP registers keep their places and take their clock
from one new inverter beside them; nothing else of the layout changed.
`make signoff` in that checkout gave SIGNOFF OPEN with 31 checks passed and every own check passing, and exited 2, since only
SIGNOFF PASS signs off. The one open item is the same tool item of
`signoff/pending` as for 1.1, tried again with the sign-off command's version
1.6d: the mutant score stays at 25 of 30 against the 26 required, because the
command's proof of the equivalent mutant 23 does not finish, and a decided
proof of the project's equivalence checker stands in for it
(`make mutant-proof`). The release run on the same layout gave SIGNOFF FAIL on
the mutant score alone, 31 checks passed, and the hand-off views were built
and checked (`runs/2026-12-25-release-1.2.rst`).

**Release 1.1 (commit `ca9034e`) is not signed off.** It is a functional ECO
of release 1.0 so that memory BIST fails a macro that never answers: each
collar compares every read that the BIST controller schedules for its macro
and drives the inverse of the expected data on reads. `make signoff` (now
`make signoff-1.1`) from a clean checkout gave SIGNOFF OPEN with 30 checks
passed, on the same mutant item, and the release run SIGNOFF FAIL on the
mutant score alone, 31 checks passed (`runs/2026-12-24-release-1.1c.rst`).

**Release 1.0 (commit `6fe5bbc`, figures from a clean checkout of
`0576c5e`) is not signed off.** Every sign-off check of the routed block
passes but the mutant check, which catches 25 of 30 mutants against the 26
required. `make signoff` (now `make signoff-1.0`) gave SIGNOFF OPEN with 29
checks passed and every own check passing, and the release run on the same
layout SIGNOFF FAIL on mutants alone (`runs/2026-12-23-release.rst`).

## Release 1.2

Every figure of release 1.2 below comes from the `make signoff` runs in a
clean checkout (`runs/2026-12-25-release-1.2.rst`, `runs/signoff.csv`) unless
another run is named. The first run, of `21b7aad`, also failed its ECO size
goals, whose bounds counted the inverter alone while the sign-off command
counts each renamed register as removed and added; the second, of `763f14c`
on the same build, with those bounds corrected, gives the verdict above.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| TAP | IEEE 1149.1: updates on the falling edge of `tck`, which may stop low in any state | instruction, MODE and BIST_START update on the falling edge in Update-IR and Update-DR, and Test-Logic-Reset clears the mode on the falling edge in it; `+test=tap` stops `tck` in Update-DR after a MODE write and in Test-Logic-Reset from Shift-DR, Pause-DR, Capture-DR and Shift-IR, and fails with the MODE register back on the rising edge (fault `eco2_tap_rising_mode`) | make signoff (bench, gatesim, faults), `763f14c` |
| core clock, every mode | 8 ns, 40 ns in shift | all five modes close at every corner: setup +0.165 ns (slow), hold +0.070 ns (fast); the falling-edge TAP paths keep at least 6.7 ns | make signoff, `763f14c` |
| ECO size | no more cells than the patch needs | 8 TAP registers moved to the falling edge in place (counted as 8 removed and 8 added under their new names) and 1 clock inverter added; 0 resized or moved, 6 nets rerouted, no repair | make signoff (frozen, goals), `763f14c` |
| frozen against 1.1 | ports, pins, pin order, outline, clock tree, placement | 7 of 7 held, an except for each renamed register and the inverter | make signoff, `763f14c` |
| BIST, all 16 macros | within 6,000 cycles, passing on the routed netlist | 5,183 cycles from the falling-edge update, passing on the routed netlist; the 1.1 BIST faults still fail it | make signoff (bench, gatesim, faults), `763f14c` |
| IR drop per rail | 2% at 1.25 times the heavier load | 0.548% VDD, 0.435% VSS at the column pass (160.5 mW), 0.685% and 0.543% at 1.25 times | make signoff, `763f14c` |
| scan chains | 16, within 2% | unchanged from 1.1: 16 of 669 to 675 flops (0.90%), 13 lockup latches, shift simulation passing | eco2-chains, eco2-scanshift, `763f14c` |
| hold buffers | under 2% of cell area | 1.18% | eco2-hold-buffers, `763f14c` |
| equivalence | final netlist equal to the patched RTL | the command's equiv check against the resynthesized netlist passes (10,871 of 10,871 registers, with their clock edges) and its rtl check passes (897 of 36,073 compare points, lane multiplier registers, on 20,000 random cycles rather than by proof); the equivalence checker proves the whole netlist | make signoff, eco2-equivalence, `763f14c` |
| mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%, open) and 19 of 20, the draw and verdicts of 1.1; survivor 23 proved equivalent by the own check, so 25 of 29 (86%) | make signoff, mutant-proof, `763f14c` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | make signoff, `763f14c` |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass; the kit's extra rules, all six parts, 0 markers in the sign-off command's own run on the 1.2 GDS (drc passed, 6,664 s) | make signoff, `763f14c`; extra rules in the working tree, same DEF |

Closed in 1.2:

- A MODE write whose `tck` stops low in Update-DR takes effect on the falling
  edge, and a Test-Logic-Reset by `tms` with `tck` stopped after the fifth
  falling edge returns the block to `func`, whose core then takes and
  searches a dataset (`doc/design_review.rst`, R19 and R31).
- The interface states the falling-edge update, the exit timing of a mode one
  edge later than before (beats from the sixth `clk` edge after the update),
  the exit after `trst_n`, and the other cases it had left open; the
  integration notes state that `trst_n` is released with `tms` high or `tck`
  held, which the crossing reason of `trst_n` now names.

Open in 1.2:

- `mutants`: 25 of 30 against 26, the tool item of 1.1 with the same draw
  and verdicts; the command's proof of survivor 23 again left an empty log.
- R24, R26 and R28 of 1.1, the scaled parasitics and the size of 1.0 still
  stand, and the block still has no fill: `make density` on the 1.2 GDS
  fails with the 126 markers and densities of 1.1.

## Release 1.1

Every figure of release 1.1 below comes from `make signoff` in a clean
checkout of `ca9034e` (`runs/2026-12-24-release-1.1c.rst`, `runs/signoff.csv`)
unless another run is named. The earlier ECO layouts, of `16c65d2` and
`8cc5135`, are recorded in `runs/2026-12-23-release-1.1.rst` and
`runs/2026-12-24-release-1.1.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, every mode | 8 ns, 40 ns in shift | all five modes close at every corner: setup +0.165 ns (slow), hold +0.070 ns (fast) | make signoff, `ca9034e` |
| ECO size | no more cells than the patch needs | 16 flops and 47 gates of the cone, 109 load and 146 hold buffers added (318, goal at most 344), 16 gates removed (goal 16), 0 resized or moved, 822 nets rerouted | make signoff (frozen, goals), `ca9034e` |
| frozen against 1.0 | ports, pins, pin order, outline, clock tree, placement | 7 of 7 held, an except for each added flop and removed gate | make signoff, `ca9034e` |
| BIST, all 16 macros | within 6,000 cycles, passing on the routed netlist, failing a macro that never answers | 5,181 cycles, passing on the routed netlist; planted faults (collar enable low, macro enable low, write enable high, read enable low) each fail it | make signoff (bench, gatesim, faults), `ca9034e` |
| IR drop per rail | 2% at 1.25 times the heavier load | 0.548% VDD, 0.435% VSS at the column pass (160.5 mW), 0.685% and 0.543% at 1.25 times | make signoff, `ca9034e` |
| scan chains | 16, within 2% | 16 of 669 to 675 flops (0.90%), 13 lockup latches, every new flop within 34 um of the flop that it feeds, shift simulation passing with 0 unknown bits | eco1-chains, eco1-scanshift, `ca9034e` |
| hold buffers | under 2% of cell area | 1.18% (1.0: 1.11%) | eco1-hold-buffers, `ca9034e` |
| equivalence | final netlist equal to the patched RTL | the command's equiv check against the resynthesized netlist passes (10,871 of 10,871 registers) and its rtl check passes; the equivalence checker proves it too | make signoff, eco1-equivalence, `ca9034e` |
| mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%, open) and 19 of 20; survivor 23 proved equivalent by the own check, so 25 of 29 (86%) | make signoff, mutant-proof, `ca9034e` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | make signoff, `ca9034e` |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass; the kit's extra rules, all six parts, 0 markers in the sign-off command's own run (drc passed, 6,628 s) | make signoff, `ca9034e`; extra rules in `runs/2026-12-24-release-1.1c.rst` |

Closed in 1.1:

- A collar enable register or macro enable stuck low, and a collar write or
  read enable stuck, now fail BIST (`doc/design_review.rst`, R20 to R23).
- Mutant 23 is proved equivalent by the project's equivalence checker
  (`make mutant-proof`, and seen to fail on bit 15).
- The new flops sit beside their collars, and the chain check passes
  (R30): the ECO stage puts each into the nearest run of fill wide enough
  for it, where the first ECO layout had four of them 400 to 470 um away.
- The sign-off comparison of the final netlist with the resynthesized patched
  netlist passes: the patched synthesis now builds its operators as the 1.0
  synthesis did, so the rotator multipliers, which the patch does not touch,
  keep 1.0's structure in both, where before 64 of their registers stayed
  undecided.
- The ECO is scripted from the 1.0 routed database and repeats byte for
  byte, and the 1.0 routed DEF still rebuilds byte for byte.

Open in 1.1:

- `mutants`: 25 of 30 against 26, a tool item. The command's own proof of
  survivor 23 does not finish, also with its version 1.6d in eighteen later
  runs of the mutant check alone (`runs/2026-12-24-mutants-retry.rst`), and
  the other four survivors change no port (`runs/2026-12-23-eco1.rst`). In the
  release run and six of those runs the command's proof that sets control
  mutant 97 aside also stopped at its time limit, so the control draw passed
  at 18 of 20 (at least 70%) instead of 19 of 20; mutant 97 changes no port
  either. In the other runs whose proof logs are kept that proof finished, and
  the control draw caught 19 of 20, mutant 111 (the 1.0 escape) among them
  (`runs/2026-12-24-mutants-retry.rst`).
- A compare path of a collar stuck at no-fail is seen neither by BIST nor, for
  the byte compares, by scan (R24, R28). The proposed TAP check run is not in
  1.1, and it would not reach one byte's compare, which the other bytes of
  the word mask.
- In a four-state simulation a sticky fail bit takes an unknown compare as a
  pass (R26); the two-state bench is not affected.
- The block has no fill, so the kit's density rules, which no sign-off DRC
  run checks, fail on it alone: Activ 32.7% and Metal1 to Metal5 15.8% to
  27.2% against minima of 35% (`make density`,
  `runs/2026-12-24-density.rst`). Fill is left to the chip's fill step.
- The open items of 1.0 below on parasitics and size still stand.

## Release 1.0 targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, every mode | 8 ns, 40 ns in shift | all five modes close at every corner: setup +0.122 ns (slow), hold +0.070 ns (fast) | make signoff, `0576c5e` |
| cells | about 105,000 | 85,162 after synthesis (81,687 without buffers), against a planned size corrected to about 85,000 in the specification | make signoff, `0576c5e` |
| lanes | 2 to 4, nearest the planned size | 4 | synthesis, `a169319` |
| search, four lanes | within 16,384 cycles | 14,533 cycles (two lanes: 27,845) | bench workload, `0576c5e` |
| search cycles times lanes | at most 65,536 | 58,132 | bench workload, `0576c5e` |
| BIST, all 16 macros | within 6,000 cycles, passing on the routed netlist | 5,181 cycles through the TAP (an upper bound), passing on the routed netlist | bench bist and gatesim, `0576c5e` |
| utilization at first placement | 56% | 56.4% (1.540 mm2 of cells, 1.597 mm2 of SRAM) | check-floorplan, `0576c5e` |
| outline | 4:1, fixed at RTL freeze | core 4,717.44 x 1,179.36 um, die 4,737.60 x 1,202.04 um (5,694,785 um2) | make signoff, `0576c5e` |
| scan chains | 16, within 2% | 16 of 669 to 670 flops (0.15%), 13 lockup latches, shift simulation passing with 0 unknown bits | check-chains, scanshift, `0576c5e` |
| IR drop per rail | 2% at 1.25 times the heavier load | 0.55% VDD, 0.43% VSS at the column pass (160.3 mW), and scan shift is lighter (22.3 mW), so 0.68% and 0.54% at 1.25 times | make signoff, `0576c5e` |
| hold buffers | under 2% of cell area | 1.11% (2,055 cells) | check-hold-buffers, `0576c5e` |
| mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%, open) and 17 of 20 in control | make signoff, `0576c5e` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | make signoff, `0576c5e` |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass (the kit's extra rules did not finish) | make signoff, `0576c5e` |

The make signoff run is recorded in `runs/2026-12-23-make-signoff.rst` and
`runs/signoff.csv`. Power and IR drop rest on the SRAMs' Liberty views and
are estimates.

## Release 1.0 status

Closed:

- Every mode closes at every corner, with every sign-off check passing but
  the mutant score, from a clean checkout (`make signoff`, SIGNOFF OPEN with
  29 checks passed).
- The project's own checks pass on the same layout: floorplan and density,
  chains, shift simulation through every chain, four-state power-up, hold-buffer
  share, proof of the final netlist, and scan shift power with the IR drop it
  implies.
- The hand-off views are built by `make handoff` and agree with the block
  (`runs/2026-12-23-handoff.rst`).

Open:

- `mutants`: 25 of 30 caught against 26, listed in `signoff/pending`. The five
  survivors change no port under the interface specification
  (`runs/2026-12-23-mutants.rst`), so no port-level test can catch them. The
  block is therefore not signed off.
- BIST compares only the reads that each collar's own enable register issued,
  so a collar enable stuck low would pass BIST for its macro (control mutant
  111). Closed in release 1.1 by the ECO.
- The maximum and minimum RC parasitics are the nominal extraction scaled by
  1.12 and 0.88, because the kit has one calibrated rule set.
- The kit's extra DRC rules did not finish on one core within the session
  (4.6 hours, still deriving layers), so none of them has judged the layout
  (`runs/2026-12-23-release.rst`).
- The block is about 19% under the 105,000 cells of the requirements, because a
  lane synthesizes to about 6,300 cells rather than 12,000. Nothing was added to
  reach the figure.

The RTL is frozen at `a169319`, and the outline with it. After the freeze an
RTL change needs a reason from a report, a review or a failing test.

## Building

The project needs the synthesizer, the place-and-route tool, the simulator and
the equivalence checker named in `tools/README.rst`, which holds everything
that names them, OpenROAD, KLayout and ImageMagick for pictures, Python 3 with
NumPy and pytest, and the machine's `signoff` command, which is the project's
sign-off.

- `make check` runs what CI runs: the layout chain to a routed, checked and
  proved block and the two ECOs to the final 1.2 database, beside the checks
  that need only the sources.
- `make signoff` rebuilds release 1.0 from an empty build folder to its routed
  database, applies the release 1.1 ECO to it and the release 1.2 ECO to that,
  to GDS, runs the whole sign-off command on the 1.2 configuration
  (`signoff/pandeirox_mbd_eco2.toml`) and the project's own checks on the 1.2
  layout, and fails unless the verdict is SIGNOFF PASS and every own check
  passes. `make signoff-1.1` and `make signoff-1.0` are the same for the
  earlier releases.
- `make handoff` writes the hand-off views of the release 1.2 layout into
  `build/handoff/`, and `make handoff-check` compares them with it.
  `make handoff-1.0` and `make handoff-check-1.0` do the same for release 1.0
  in `build/handoff-1.0/`.

| Target | Does |
|---|---|
| `make model` | bank schedule check at both lane counts, model tests |
| `make bench` | the testbench's runs on the RTL through the sign-off command |
| `make synth`, `make synth-units` | synthesis to `build/synth/pandeirox_mbd.v`, and the same with the units kept, for the size table |
| `make place` | floorplan, grid, scan flop swap and placement under `build/pnr` |
| `make early` | early sign-off on the placed DEF in every mode |
| `make check-floorplan` | the project's own floorplan and density check |
| `make fourstate` | four-state power-up simulation |
| `make probes` | bench runs that reach inside the design: pin observation, BIST shorts, mode exits, configuration copy |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make check-chains`, `make scanshift` | chain trace and balance check, shift simulation through every chain |
| `make gds` | clock tree, routing, ECO, fill and the GDS merge under `build/pnr` |
| `make check-hold-buffers`, `make scan-shift-power` | hold-buffer share, scan shift power against the column pass and the IR drop it implies |
| `make layout-check` | the routed design against the sign-off command's constraint, macro, grid, routing and slack checks, then the final netlist proved equal to the RTL |
| `make check` | what CI runs, with the release 1.1 and 1.2 ECOs to the final 1.2 database and the 1.2 configuration's bench |
| `make eco1-src`, `make eco1-synth`, `make eco1` | the patched copy of the sources, its synthesis, and the ECO of the 1.0 routed layout to GDS under `build/eco1` |
| `make eco1-own-checks` | floorplan, chains, shift simulation, four-state power-up, hold buffers, proof of the final netlist and the mutant 23 proof, on the ECO layout |
| `make eco2-src`, `make eco2-synth`, `make eco2` | the 1.2 copy of the sources (both patches), its synthesis, and the ECO of the 1.1 routed layout to GDS under `build/eco2` |
| `make eco2-own-checks`, `make eco2-timing` | the same own checks on the 1.2 layout, and its ECO stage's timing of every mode at both corners |
| `make signoff` | release 1.2: both ECOs to GDS, the whole sign-off run (`build/signoff-eco2`) and the own checks (`build/ownchecks-eco2/summary.txt`) |
| `make signoff-1.1` | release 1.1: the ECO to GDS, the whole sign-off run (`build/signoff-eco1`) and the own checks (`build/ownchecks-eco1/summary.txt`) |
| `make signoff-1.0` | release 1.0: the layout to GDS, the whole sign-off run (`build/signoff-full`) and the own checks (`build/ownchecks/summary.txt`) |
| `make release`, `make release-1.1`, `make release-1.0` | the sign-off command's release run on the 1.2, 1.1 or 1.0 layout |
| `make handoff`, `make handoff-check` | database, DEF, GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and chain order of the 1.2 layout, and their comparison with it; `-1.0` for release 1.0 |
| `make mutant-proof`, `make mutant-proof-control` | equivalence proof that mutant 23 leaves `complex_multiplier` unchanged, and the same check failing on a mutant that changes it |
| `make extra-drc` | the kit's extra DRC rules on the 1.0 GDS, outside CI (hours on one core); `signoff/pandeirox_mbd_eco1_extra_drc.toml` and `signoff/pandeirox_mbd_eco2_extra_drc.toml` run them on the 1.1 and 1.2 GDS with `--only drc` |
| `make density` | the kit's density rules on the 1.2 GDS, outside CI (about 20 minutes at four threads); fails on the block alone, which has no fill |
| `make picture`, `make final-picture`, `make eco1-picture`, `make eco2-picture`, `make place-units` | layout pictures (1.0 placed and routed, the 1.1 and 1.2 ECO layouts, units) |

Every stage is redone when the content of its sources changes, never for a
date alone.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the four-state power-up bench and the shift bench |
| `model/` | the bit-exact reference model and the bank schedule check |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `tests/faults/` | deliberate faults that the checks must catch (`eco1_*` and `eco2_*` are planted in the patched copies of 1.1 and 1.2) |
| `tests/mutants/` | the sign-off draw's mutant 23 and its control, as patches for the equivalence proof |
| `eco/` | the release 1.1 patch of the RTL (`bist_compare.patch`) and the release 1.2 patch of the RTL and the testbench (`tap_update_edge.patch`), applied in that order |
| `constraints/` | SDC by clock and interface, one entry file for five modes |
| `flow/` | the Tcl flow library and the block's own stage files |
| `scripts/` | the project's own checks, hand-off and picture scripts |
| `tools/` | everything that names the four tools, with their versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

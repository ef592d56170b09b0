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

![routed block: macros, standard cells, clock trunk in yellow, supply straps](runs/pictures/final.png)

**Release 1.0 (tag `v1.0`) is not signed off.** Every sign-off check of the
routed block passes but the mutant check, which catches 25 of 30 mutants
against the 26 required. The five survivors change no port under the
interface specification. `make signoff` from a clean checkout at `0576c5e`
gave SIGNOFF OPEN (29 checks passed, the own checks all pass), and the
release run on the same layout SIGNOFF FAIL on mutants alone. The hand-off
views were made from that routed database (`runs/2026-12-23-release.rst`).

## Targets and results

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

## Status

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
  111). It is listed in `doc/integration.rst` and was not changed after the
  RTL freeze.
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
  proved block, beside the checks that need only the sources.
- `make signoff` rebuilds the block from an empty build folder to GDS, runs the
  whole sign-off command and the project's own checks, and fails when any of
  them fails.
- `make handoff` writes the hand-off views of the routed block into
  `build/handoff/`, and `make handoff-check` compares them with it.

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
| `make check` | what CI runs |
| `make signoff` | the layout to GDS, the whole sign-off run (`build/signoff-full`) and the own checks (`build/ownchecks/summary.txt`) |
| `make release` | the sign-off command's release run on the same layout |
| `make handoff`, `make handoff-check` | database, DEF, GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and chain order, and their comparison with the block |
| `make extra-drc` | the kit's extra DRC rules on the final GDS, outside CI (hours on one core) |
| `make picture`, `make final-picture`, `make place-units` | layout pictures |

Every stage is redone when the content of its sources changes, never for a
date alone.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the four-state power-up bench and the shift bench |
| `model/` | the bit-exact reference model and the bank schedule check |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `tests/faults/` | deliberate faults that the checks must catch |
| `constraints/` | SDC by clock and interface, one entry file for five modes |
| `flow/` | the Tcl flow library and the block's own stage files |
| `scripts/` | the project's own checks, hand-off and picture scripts |
| `tools/` | everything that names the four tools, with their versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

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

![routed block](runs/pictures/final.png)

The RTL is frozen at `a169319`. The routed block of that RTL went through a
whole sign-off run, recorded in `runs/2026-12-23-signoff.rst`, whose open
items stand in `signoff/pending` (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, every mode | 8 ns, 40 ns in shift | all five modes close at every corner: setup +0.122 ns (slow), hold +0.070 ns (fast) | sign-off `a169319` |
| cells | about 105,000 | 85,178 after synthesis (81,703 without buffers) | synthesis `a169319` |
| lanes | 2 to 4, nearest the planned size | 4 | synthesis |
| search, four lanes | within 16,384 cycles | 14,533 cycles (two lanes: 27,845) | bench workload |
| search cycles times lanes | at most 65,536 | 58,132 | bench workload |
| BIST, all 16 macros | within 6,000 cycles | 5,181 cycles, seen through the TAP (an upper bound); passes on the routed netlist | bench bist, gatesim |
| utilization at first placement | 56% | 56.4% (1.540 mm2 of cells, 1.597 mm2 of SRAM) | check-floorplan `a169319` |
| outline | 4:1 | core 4,717.44 x 1,179.36 um, die 4,737.60 x 1,202.04 um | floorplan `a169319` |
| scan chains | 16, within 2% | 16 of 669 to 670 flops (0.15%), 13 lockup latches; shift simulation passes | check-chains, scanshift `a169319` |
| IR drop per rail | 2% at 1.25 times the heavier load | 0.55% VDD, 0.43% VSS at the column pass (160.3 mW); scan shift is lighter (22.3 mW), so 0.68% at 1.25 times | sign-off `a169319`, scan-shift-power |
| hold buffers | under 2% of cell area | 1.11% (2,055 cells) | check-hold-buffers `a169319` |
| mutants caught | 85% of 30, 70% of 20 in control | 24 of 30 (80%, open), 17 of 20 in control | sign-off |
| coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | sign-off |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass | sign-off |

Figures come from the runs recorded in `runs/`, at the commit named there.
Power and IR drop rest on the SRAMs' Liberty views and are estimates.

## Building

The tools the project needs are the synthesizer, the place-and-route tool, the
simulator and the equivalence checker named in `tools/README.rst`, OpenROAD,
KLayout and ImageMagick for pictures, Python 3 with NumPy and pytest, and the machine's
`signoff` command, which is the project's sign-off. `make check` runs
what CI runs, the layout chain beside the checks that need only the sources. `make signoff` rebuilds the block to
GDS, runs the whole sign-off command and the project's own checks beside it,
and fails when any of them fails.

| Target | Does |
|---|---|
| `make model` | bank schedule check at both lane counts, model tests |
| `make bench` | the testbench's runs on the RTL through the sign-off command |
| `make synth` | synthesis to `build/synth/pandeirox_mbd.v` |
| `make place` | floorplan, grid, scan flop swap and placement under `build/pnr` |
| `make early` | early sign-off on the placed DEF in every mode |
| `make check-floorplan` | the project's own floorplan and density check |
| `make fourstate` | four-state power-up simulation |
| `make probes` | bench runs that reach inside the design: pin observation, BIST shorts, mode exits, configuration copy |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make check-chains`, `make scanshift` | chain trace and balance check, shift simulation through every chain |
| `make gds` | clock tree, routing, ECO, fill and the GDS merge under `build/pnr` |
| `make check-hold-buffers`, `make scan-shift-power` | hold-buffer share, scan shift power against the column pass |
| `make layout-check` | the routed design against the sign-off command's constraint, macro, grid, routing and slack checks, then the final netlist proved equal to the RTL |
| `make signoff` | the layout to GDS, the whole sign-off run (`build/signoff-full`) and the own checks (`build/ownchecks/summary.txt`): floorplan, chains, shift simulation, four-state power-up and its fault, hold-buffer share, final netlist proof, scan shift power and the IR drop it implies |
| `make release` | the sign-off command's release run on the same layout |
| `make extra-drc` | the kit's extra DRC rules on the final GDS, outside CI (hours on one core) |
| `make check` | what CI runs: model, bench, mutants, coverage, four-state and probe runs, placement, early sign-off, floorplan and chain checks, shift simulation, equivalence, the routed layout's checks and the hold-buffer share |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the four-state power-up bench |
| `model/` | the bit-exact reference model and the bank schedule check |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `tests/faults/` | deliberate faults that the checks must catch |
| `constraints/` | SDC by clock and interface, one entry file for five modes |
| `flow/` | the Tcl flow library and the block's own stage files |
| `scripts/` | the project's own checks and picture script |
| `tools/` | everything that names the four tools, with their versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Status

The RTL is frozen at `a169319`. After the freeze an RTL change needs a reason
from a report, a review or a failing test. The outline is fixed with it: a core
of 4,717.44 x 1,179.36 um in a die of 4,737.60 x 1,202.04 um, which 56%
utilization gives for 1.540 mm2 of standard cells at first placement and the
16 SRAMs.

The routed block of the frozen RTL passes 28 sign-off checks, every mode's
timing at every corner among them (`runs/2026-12-23-signoff.rst`). It is not
signed off:

- `mutants`: 24 of 30 caught against 85%, listed in `signoff/pending`. Two
  survivors are seen only by the white-box `make probes` runs, and four want
  cases aimed at them.
- `faults`: the power-up fault's patch no longer applied to the packet parser
  after the framing change. It was rewritten and `make fourstate-fault`
  rejects the patched design, and the faults check alone then passed 2 of 2;
  no whole run has judged the new patch yet.
- The block is about 19% under its planned 105,000 cells, because a lane
  synthesizes to about 7,000 cells rather than 12,000. Nothing was added to
  reach the figure.

The block is one level, so the sign-off command's timing of it is flat timing.

CI runs the flow through detailed routing and holds the routed layout to the
sign-off command's constraint, macro, grid, routing and slack checks, then
proves the final netlist equal to the RTL (`make layout-check`). Every stage is
redone when the content of its sources changes, never for a date alone.

# Marias-BRG

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric, implemented as one flat ASAP7 block, `marias_brg`, at
1 GHz. It takes a 256-bit TLP stream in each direction on the controller side,
a 512-bit AXI4-Stream in each direction at 500 MHz on the fabric side and a
32-bit APB4 configuration port, and carries a 288-bit NoC link in each
direction through the block from west to east. Completions are reassembled in a
16 KB ring of four 256x128 SRAMs and write payload waits in a 4 KB buffer of two
64x256 SRAMs.

![Routed layout of release 1.0: ring macros in the west half, write buffer macros in the east half, clock trunk corridor on the centre line](doc/layout.png)

**Status: not signed off.** Release 1.0 is commit 1126522, from which
`make signoff` ran end to end from a clean checkout with an empty build
folder (run `release_1_0`, record in `runs/release_1_0.rst`). Its verdict is
SIGNOFF FAIL: 19 checks passed; clocks, sdc, constrained and
exceptions failed because their timing audit ran past the command's 60-minute
time-out (the configuration now allows three times as long); record failed
because the recorded figures are those of the first freeze; bench, coverage,
mutants and gatesim are open under their pending rows. The make run took
2 h 15 min and exited 2, with the own utilization check failing. The block is routed to GDS at 1 GHz with sixteen scan chains
ordered by clock leaf, the planned clock trunk and five regional clock gates.
Timing in both modes at every corner, the clock targets, slew and load
limits, the SLVT share, the scan shift and the four-state check pass on that
layout. What stays open is listed in `signoff/pending` and below: the bench's
unaligned run misses its rate at 97.54%, which also holds coverage, mutants
and the netlist simulations of that run open; the routed core is 54.4% full
against 50%, because the outline goal caps the die; two findings of the
third design review are not built. RTL freeze is declared at the second
freeze (merged at e76d616, `runs/rtl_freeze.rst`).

## Targets and results

Every figure comes from run `release_1_0` (commit 1126522), the layout that
`make signoff` built from a clean checkout, unless the row names another run.
Run `route_rtl2` built the same layout (identical DEF) from commit e398238
first, and its own checks and sign-off slack and electrical checks are quoted
where the release run's whole sign-off gives the same item. Runs are rows of
`runs/runs.csv` with records in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func and shift, SS, TT and FF, extracted | not negative | +132.2 ps (func SS); func TT +257.1, FF +320.9; shift +464.1 at SS | `release_1_0`, 1126522 |
| Hold slack, same | not negative | +12.2 ps (FF); +30.4 at SS, +19.6 at TT | `release_1_0`, 1126522 |
| Insertion delay clk_tl, clk_fab, clk_noc (SS, extracted) | at most 350 ps | 292.4, 284.7, 251.1 ps (FF 188.4, 187.1, 167.5) | `route_rtl2`, e398238, `make clock-targets` |
| Skew across clk_tl and clk_fab sinks, gated sinks and macros included | at most 80 ps | 29.6 ps (FF 23.6) | `route_rtl2`, e398238 |
| Skew within clk_noc | at most 80 ps | 8.4 ps (FF 11.8) | `route_rtl2`, e398238 |
| Clock at each regional gate | at most 150 ps | 33.9 to 90.5 ps (FF 20.6 to 60.2) | `route_rtl2`, e398238 |
| ctl_rx and ctl_tx beats in the workload window | at least 99.5% | 100.00%, 100.00% | `release_1_0`, 1126522 |
| ctl_rx beats, unaligned 4 KB transfers | at least 99.5% | 97.54%, open | `release_1_0`, 1126522 |
| ctl_rx beats, sustained host writes (fab_m always ready) | at least 99.5% | 100.00%; at fab_m ready 3 of 4 every ready cycle moves a word | `release_1_0`, 1126522 |
| Shortest read round trip in the window | at least 500 ns | 501 ns | `release_1_0`, 1126522 |
| SLVT share of cells | at most 25% | 6.28% | `release_1_0`, `make vt-share` |
| Utilization (cells, taps, macros over the core) | 50% | 54.37%, open | `release_1_0`, `make utilization` |
| Outline | 2:1, long side east-west, die at most 62,300 um2 | core 346.032 x 172.800 um, die 350.352 x 177.120 um (62,054 um2) | `release_1_0` |
| Static IR drop per rail | at most 3% | VDD 1.02%, VSS 0.97% (estimates: the macros count only their stated power) | `release_1_0`, 1126522 |
| Power at SS on the workload | none | 106.73 mW (estimate: the six macros count their stated 26 mW) | `release_1_0`, 1126522 |
| DRC, LVS, routing on M1 to M7 | clean | clean: drc (130 of 648 windows, as the command samples), lvs and routing pass | `release_1_0`, 1126522 |
| Slew, capacitance and fanout limits | met | met | `release_1_0`, 1126522 |
| Scan shift through all 16 chains | every bit | 31,052 flops on 16 chains, pass | `release_1_0`, `make scan-shift` |
| No control output unknown after reset | none | pass | `release_1_0`, `make xcheck` |
| Equivalence of the placed netlist with the RTL | proved | equivalent | `release_1_0`, `make equivalence` |
| Coverage of lines and branches | at least 90% | no figure while the unaligned run fails; 100% and 99.9% with that run left out | `release_1_0`; scratch run |
| Mutants caught | 26 of 30, 14 of 20 in control | not drawn while the unaligned run fails; 26 of 30 and 16 of 20 with that run left out, testbench of b23989f | scratch run |
| Cells after synthesis | about 115,000 planned; check at 230,000 | 130,185 (31,052 flops) | `release_1_0` |
| Hold cells in the routed layout | as few as the paths need | 11,003 (13,277 before the chain reorder, on the smaller RTL of run `route_base`) | `release_1_0` |

The regional clock gates' locations, clocks and enable slacks at SS and FF
are in `doc/clock_gates.rst`, generated from the release layout.

## Open items

- The bench's unaligned run reaches 97.54% on `ctl_rx`. From 36 tags up the
  ring's 256 lines set the rate: a line lives about 534 ns and 6.8 lines lie
  idle on average, while unaligned transfers need 0.476 lines a ns. Three
  attempts at the cause moved it from 88.39% (the pacing exemption for
  whole-line reads and the tag count of 36 were kept). The same run fails
  on the netlists, and its failure keeps coverage from a figure and the
  mutants from being drawn.
- Utilization is 54.37% against 50%. At 50% the routed layout would need
  about 65,600 um2 of core, and the outline goal allows a die of 62,300 um2,
  so the core is the largest 2:1 core inside the goal.
- Third review T2 (a transaction-layer reset in the middle of a host write
  that already flows to `fab_m`) and T4 (overlapping clk_tl and clk_fab
  resets and a `fab_s` packet offered between them) have no specified
  outcome and are not built (`doc/design_review.rst`).
- The whole sign-off of the release has no result for clocks, sdc,
  constrained and exceptions: their audit session ran past 60 minutes. The
  same audits passed on the layout of the first freeze (run
  `signoff_final`). The next whole run, with `patience = 3` and
  `--record`, must settle them and the record check.
- The mutant figures above come from a scratch configuration without the
  unaligned run, on a testbench committed after the release commit.

## Release 1.0

The views are built from the routed database by `make views` into
`build/marias_brg/views/` and are never committed. `doc/integration.rst`
says how the chip top uses them.

| View | File | Make target |
|---|---|---|
| GDS with the cell layouts merged | `marias_brg.gds` | `make gds`, `make views` |
| Netlist for timing, without fill, decap and taps | `marias_brg.v` | `make views` |
| Netlist for LVS, every cell with its supply | `marias_brg_lvs.v` | `make views` |
| SPEF at SS, TT and FF | `marias_brg_ss.spef` and so on | `make views` |
| SDC for func and shift, as the top applies them | `marias_brg_func.sdc`, `marias_brg_shift.sdc` | `make views` |
| LEF abstract | `marias_brg.lef` | `make views` |
| Liberty timing models of each mode at SS, TT and FF | `marias_brg_func_ss.lib` and so on | `make views` |
| Models against the block's own timing | `model_compare.txt` | `make views` |
| Regional clock gate report | `doc/clock_gates.rst` | `make gate-report` |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only its `SIGNOFF PASS` signs the block off), the
synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst` with their versions and the step each one runs, OpenROAD
(pictures and the own layout checks), KLayout's Python module (the GDS
stream), Verilator, and, for `make model` only, the Debian package rumur.
Where no tool is named, `signoff` makes the check; the own checks below cover
the targets that it does not measure.

The test command is `make ci` (what CI runs, through `.ci/run`). Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL, through the sign-off function checks |
| `make mutants`, `make coverage` | the mutant and coverage checks of the sign-off command |
| `make model` | the Murphi models of the tag and ring protocol (outside CI) |
| `make synth` | synthesis at the SS corner |
| `make place` | floorplan, macros, pins, taps, power grid, scan flops, placement, chains |
| `make cts` | the clock trunk and trees, and the repair at SS and FF after them |
| `make route` | global and detailed routing, repair on extracted parasitics, fill |
| `make gds` | the routed layout streamed to GDS |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make scan-shift` | shift through every scan chain of the routed netlist |
| `make utilization`, `make vt-share` | utilization and SLVT share of the routed layout |
| `make clock-targets`, `make gate-report` | insertion, skew and gate clocks at SS and FF on extracted parasitics, and the gate report |
| `make views`, `make placement-image` | the hand-off views, and the placement picture of `doc/floorplan.rst` |
| `make signoff` | the flow to GDS, the own checks and the whole sign-off run |

Each own check has a target ending in `-bad` that runs it on a bad input,
which it must refuse.

`build/` holds every result and is never committed; a clean checkout rebuilds
everything from the committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and outcomes where requests meet
- `doc/integration.rst`: what the chip top needs
- `doc/design_review.rst`: the review findings, fixes and the runs that cover them
- `doc/model_checking.rst`: the Murphi models and what they found
- `doc/floorplan.rst`: outline, macros, pins and power grid
- `doc/clock_tree.rst`: the clock trunk, the trees and their figures
- `doc/clock_gates.rst`: the regional clock gate report (generated)
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something

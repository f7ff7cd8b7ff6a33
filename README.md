# Marias-BRG

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric, implemented as one flat ASAP7 block, `marias_brg`, at
1 GHz. It takes a 256-bit TLP stream in each direction on the controller side,
a 512-bit AXI4-Stream in each direction at 500 MHz on the fabric side and a
32-bit APB4 configuration port, and carries a 288-bit NoC link in each
direction through the block from west to east. Completions are reassembled in a
16 KB ring of four 256x128 SRAMs and write payload waits in a 4 KB buffer of two
64x256 SRAMs.

![Routed layout of release 1.1: ring macros in the west half, write buffer macros in the east half, clock trunk corridor on the centre line](doc/layout.png)

**Status: not signed off.** Release 1.1 is commit 395378e, from which
`make signoff SIGNOFF_FLAGS=--record` ran end to end from a clean checkout
with an empty build folder (run `release_1_1`, record in
`runs/release_1_1.rst`). Its verdict is SIGNOFF FAIL: 23 checks passed, the
four timing audits (clocks, sdc, constrained, exceptions) among them;
electrical failed on one port, `noc_e_in[13]`, whose buffer setup repair had
taken out; bench, coverage, mutants and gatesim are open under their pending
rows. The make run took 3 h 29 min and exited 2, with the own utilization
check failing. Since that commit the flow puts a buffer back on such a port
on the routed database (`flow/port_buffers.tcl`), and the repaired layout
passed electrical, slack, routing and the other layout checks that were
run on it (run `ports_1`); DRC, LVS, power, IR and the timing audits were
not run on it, and a whole run on it has not been made.

The block is routed to GDS at 1 GHz with sixteen scan chains ordered by
clock leaf, the planned clock trunk and five regional clock gates. Timing in
both modes at every corner, the clock targets, slew and load limits, the
SLVT share, the scan shift and the four-state check pass. What stays open is
listed in `signoff/pending` and below: the bench's unaligned run misses its
rate at 97.54%, which also holds coverage, mutants and the netlist
simulations of that run open, and the routed core is 54.7% full against 50%,
because the outline goal caps the die. RTL freeze is declared at the third
freeze (merged at d3ef7c1, `runs/rtl_freeze.rst`).

## Targets and results

Every figure comes from run `release_1_1` (commit 395378e), the layout that
`make signoff` built from a clean checkout, unless the row names another run.
Run `route_rtl3` built the same layout (identical DEF) in a working copy.
Runs are rows of `runs/runs.csv` with records in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func and shift, SS, TT and FF, extracted | not negative | +103.3 ps (func SS); func TT +236.9, FF +305.5; shift +505.0 at SS | `release_1_1`, 395378e |
| Hold slack, same | not negative | +13.4 ps (FF); +38.1 at SS, +22.3 at TT | `release_1_1`, 395378e |
| Insertion delay clk_tl, clk_fab, clk_noc (SS, extracted) | at most 350 ps | 304.9, 313.1, 270.2 ps (FF 194.9, 208.9, 178.0) | `release_1_1`, `make clock-targets` |
| Skew across clk_tl and clk_fab sinks, gated sinks and macros included | at most 80 ps | 37.0 ps (FF 35.2) | `release_1_1`, 395378e |
| Skew within clk_noc | at most 80 ps | 8.8 ps (FF 11.5) | `release_1_1`, 395378e |
| Clock at each regional gate | at most 150 ps | 46.7 to 106.8 ps (FF 32.3 to 65.4) | `release_1_1`, 395378e |
| Slew, capacitance, fanout and port buffers | met | one port without a buffer; met after the port buffer stage | `release_1_1`; `ports_1`, cbc92f5 |
| ctl_rx and ctl_tx beats in the workload window | at least 99.5% | 100.00%, 100.00% | `release_1_1`, 395378e |
| ctl_rx beats, unaligned 4 KB transfers | at least 99.5% | 97.54%, open | `release_1_1`, 395378e |
| ctl_rx beats, sustained host writes (fab_m always ready) | at least 99.5% | 100.00%; at fab_m ready 3 of 4 every ready cycle moves a word | `release_1_1`, 395378e |
| Shortest read round trip in the window | at least 500 ns | 501 ns | `release_1_1`, 395378e |
| SLVT share of cells | at most 25% | 7.14% | `release_1_1`, `make vt-share` |
| Utilization (cells, taps, macros over the core) | 50% | 54.68%, open | `release_1_1`, `make utilization` |
| Outline | 2:1, long side east-west, die at most 62,300 um2 | core 346.032 x 172.800 um, die 350.352 x 177.120 um (62,054 um2) | `release_1_1` |
| Static IR drop per rail | at most 3% | VDD 1.22%, VSS 1.16% (estimates: the macros count only their stated power) | `release_1_1`, 395378e |
| Power at SS on the workload | none | 107.42 mW, 2.27 mW of it leakage (estimate: the six macros count their stated 42.4 mW) | `release_1_1`, 395378e |
| DRC, LVS, routing on M1 to M7 | clean | pass (DRC on 130 of 648 windows, as the command samples them) | `release_1_1`, 395378e |
| Timing audits: clocks, SDC, constrained paths, exceptions | pass | pass | `release_1_1`, 395378e |
| Scan shift through all 16 chains | every bit | 31,058 flops on 16 chains, pass | `release_1_1`, `make scan-shift` |
| No control output unknown after reset | none | pass | `release_1_1`, `make xcheck` |
| Equivalence of the placed netlist with the RTL | proved | equivalent | `release_1_1`, `make equivalence` |
| Coverage of lines and branches | at least 90% | no figure while the unaligned run fails; 100% and 99.9% with that run left out | `release_1_1`; scratch run |
| Mutants caught | 26 of 30, 14 of 20 in control | not drawn while the unaligned run fails; 26 of 30 and 16 of 20 with that run left out, testbench of b23989f | scratch run |
| Cells after synthesis | about 115,000 planned; check at 230,000 | 130,174 (31,058 flops) | `release_1_1` |
| Hold cells in the routed layout | as few as the paths need | 12,495 (11,003 in `release_1_0`; 13,277 before the chain reorder, run `route_base`) | `release_1_1` |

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
- Utilization is 54.68% against 50%. At 50% the routed layout would need
  about 65,600 um2 of core, and the outline goal allows a die of 62,300 um2,
  so the core is the largest 2:1 core inside the goal.
- The port buffer stage has been run on the layout of `route_rtl3` and
  judged by sign-off with `--only` (run `ports_1`); a whole sign-off of the
  final commit's layout, which `make signoff` builds with that stage, has
  not been made.
- The release run recorded its own figures (`--record`), so its record
  check had nothing older to compare with; `runs/signoff.csv` now holds them.
- The mutant figures above come from a scratch configuration without the
  unaligned run, on a testbench committed after release 1.0.
- The sign-off's simulator build dropped a compare of a class handle with
  null that shared a condition with other terms, which weakened one check
  of the T1 case. The testbench now keeps such compares in statements of
  their own, and no other such condition is left in it.

## Hand-off views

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

# Marias-BRG

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric, implemented as one flat ASAP7 block, `marias_brg`, at
1 GHz. It takes a 256-bit TLP stream in each direction on the controller side,
a 512-bit AXI4-Stream in each direction at 500 MHz on the fabric side and a
32-bit APB4 configuration port, and carries a 288-bit NoC link in each
direction through the block from west to east. Completions are reassembled in a
16 KB ring of four 256x128 SRAMs and write payload waits in a 4 KB buffer of two
64x256 SRAMs.

![Routed layout of run route_rtl4: ring macros in the west half, write buffer macros in the east half, clock trunk corridor on the centre line](doc/layout.png)

**Status: SIGNOFF PASS on `marias_brg`, with one own check open.**
`make signoff`, run once as one command from a clean checkout of commit
857c312 with an empty build folder (run `release_1_3`, record in
`runs/release_1_3.rst`), rebuilt the fourth freeze (RTL of commit 3ab4f5e,
`runs/rtl_freeze.rst`) to GDS, ran the own checks on the routed layout and
then the whole sign-off, which ended `SIGNOFF PASS marias_brg: 29 passed`
(frozen, antenna, rebuilt, levels and faults not applicable) in 2 h 54 min
in all. Every own check passed but utilization (54.45% against 50%), which
is listed in `signoff/pending` with its figure and cause, so the make
target exits with status 2. The layout repeated that of run `route_rtl4`
(same RTL and flow, an earlier commit): the record check found all 31
figures within 2% of `runs/signoff.csv`, and slack, power, wire length
and cell area agree to the digits recorded.

## Targets and results

Every figure comes from run `release_1_3` (`make signoff` of commit
857c312 from a clean checkout) unless the row names another run. Runs are
rows of `runs/runs.csv` with records in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func and shift, SS, TT and FF, extracted | not negative | +143.3 ps (func SS); func TT +253.5, FF +308.6; shift +529.6 at SS | `release_1_3`, 857c312 |
| Hold slack, same | not negative | +12.0 ps (FF); +31.9 at SS, +19.3 at TT | `release_1_3`, 857c312 |
| Insertion delay clk_tl, clk_fab, clk_noc (SS, extracted) | at most 350 ps | 301.7, 293.8, 265.1 ps (FF 196.5, 192.5, 176.5) | `release_1_3`, `make clock-targets` |
| Skew across clk_tl and clk_fab sinks, gated sinks and macros included | at most 80 ps | 33.5 ps (FF 27.4) | `release_1_3`, `make clock-targets` |
| Skew within clk_noc | at most 80 ps | 10.1 ps (FF 7.7) | `release_1_3`, `make clock-targets` |
| Clock at each regional gate | at most 150 ps | 47.7 to 97.4 ps (FF 30.5 to 65.2) | `release_1_3`, `make clock-targets` |
| Slew, capacitance, fanout and port buffers | met | met (electrical 13 of 13) | `release_1_3`, 857c312 |
| ctl_rx and ctl_tx beats in the workload window | at least 99.5% | 100.00%, 100.00% | `release_1_3`, 857c312 |
| ctl_rx beats, unaligned 4 KB transfers | at least 99.5% | 99.77% (ctl_tx 99.98%) | `release_1_3`, 857c312 |
| ctl_rx beats, sustained host writes (fab_m always ready) | at least 99.5% | 100.00%; at fab_m ready 3 of 4 every ready cycle moves a word | `release_1_3`, 857c312 |
| Shortest read round trip in the window | at least 500 ns | 504 ns | `release_1_3`, 857c312 |
| SLVT share of cells | at most 25% | 6.60% | `release_1_3`, `make vt-share` |
| Utilization (cells, taps, macros over the core) | 50% | 54.45%, open | `release_1_3`, `make utilization` |
| Outline | 2:1, long side east-west, die at most 62,300 um2 | core 346.032 x 172.800 um, die 350.352 x 177.120 um (62,054 um2) | `release_1_3` |
| Static IR drop per rail | at most 3% | VDD 1.05%, VSS 1.03% (estimates: the macros count only their stated power) | `release_1_3`, 857c312 |
| Power at SS on the workload | none | 107.59 mW, 2.16 mW of it leakage (estimate: the six macros count their stated 42.8 mW) | `release_1_3`, 857c312 |
| DRC, LVS, routing on M1 to M7 | clean | pass (DRC as the command samples the windows: 130 of 648) | `release_1_3`, 857c312 |
| Timing audits: clocks, SDC, constrained paths, exceptions | pass | pass (28, 23, 19 and 3 items) | `release_1_3`, 857c312 |
| Scan shift through all 16 chains | every bit | 31,093 flops on 16 chains, pass | `release_1_3`, `make scan-shift` |
| No control output unknown after reset | none | pass | `release_1_3`, `make xcheck` |
| Equivalence of the placed netlist with the RTL | proved | equivalent | `release_1_3`, `make equivalence` |
| Coverage of lines and branches | at least 90% | 100% of 2,500 lines, 99.9% of branches | `release_1_3`, 857c312 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 in control | `release_1_3`, 857c312 |
| Gate-level simulation, synthesized and final netlists | every run passes | 24 of 24, testbench of 857c312 | `release_1_3`, 857c312 |
| Cells after synthesis | about 115,000 planned; check at 230,000 | 130,146 in the sign-off's count (130,152 in synthesis's, 31,093 flops) | `release_1_3` |
| Hold cells in the routed layout | as few as the paths need | 10,250 (12,495 in `release_1_1`; 13,277 before the chain reorder, run `route_base`) | `route_rtl4`, same layout |

The regional clock gates' locations, clocks and enable slacks at SS and FF
are in `doc/clock_gates.rst`, generated from the layout of `route_rtl4`.

## Open items

- Utilization is 54.45% against 50% (run `release_1_3`), listed in
  `signoff/pending`. At 50% the routed layout would need about 65,600 um2
  of core, and the outline goal allows a die of 62,300 um2, so the core is
  the largest 2:1 core inside the goal. `make signoff` therefore exits with
  status 2 although the sign-off passes.
- Eight of the 50 drawn mutants survive (run `release_1_3`: survivors 8,
  20, 22 and 27 of the whole draw, 94, 100, 104 and 107 in control; the
  same in run `bench_rtl4`). Read in the RTL and compared output by output
  over all twelve runs with and without each mutant (on the testbench of
  e73a7da), four change nothing at the ports and four change only timing
  that the specification leaves free, so no test was written for them.
- Writes cut by `rst_fab_n` are checked loosely: the bench accepts any run
  of leading arrived pieces, none included.
- The `rst_fab_n` case of a waiting read (review case U3) lowers the pin
  near the placement of the read's MRd, but the bench cannot see the clk_tl
  copy of the reset, so the reset landing exactly in the placement cycle is
  not shown.
- The sign-off's simulator build dropped a compare of a class handle with
  null that shared a condition with other terms, which weakened one check
  of the T1 case. The testbench keeps such compares in statements of their
  own, and no other such condition is left in it.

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

The test command is `make ci` (what CI runs, through `.ci/run`); in a clean
clone of commit 9fd4e73 it passed 14 of 14 steps in 776 s (run `ci_rel3`).
Other targets:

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

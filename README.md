# Marias-BRG

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric, implemented as one flat ASAP7 block, `marias_brg`, at
1 GHz. It takes a 256-bit TLP stream in each direction on the controller side,
a 512-bit AXI4-Stream in each direction at 500 MHz on the fabric side and a
32-bit APB4 configuration port, and carries a 288-bit NoC link in each
direction through the block from west to east. Completions are reassembled in a
16 KB ring of four 256x128 SRAMs and write payload waits in a 4 KB buffer of two
64x256 SRAMs.

![Routed layout: ring macros in the west half, write buffer macros in the east half, clock trunk corridor on the centre line](doc/layout.png)

**Status: not signed off.** The block is routed to GDS at 1 GHz with scan
chains, the planned clock trunk and five regional clock gates, and the whole
sign-off has run on it (run `signoff_final`): SIGNOFF FAIL, with 23 checks passed, one failed and four open. Timing in
both modes at every corner, DRC, LVS, routing, crossings, the proofs of the
final netlist, power and IR drop pass. The one check that failed, the slew
of the scan_en tree, is mended in the flow (run `route_slew`). What stays open is in
`signoff/pending`: the bench's unaligned run misses its rate, which also
holds coverage, mutants and the netlist simulations of that run open;
utilization is above its target; two cases of the second design review are
not built. RTL freeze is declared (commit 6d84df6, `runs/rtl_freeze.rst`).

## Targets and results

Runs are rows of `runs/runs.csv` with records in `runs/`. `route_final` is
the layout at RTL freeze (scripts of commit 1ec857a) and `signoff_final` the
whole sign-off run on it. `route_slew` is the layout that the flow builds
now (commit c225aa8), with one repair fix after `signoff_final`. On it the
own checks and sign-off's electrical and slack checks ran, not the whole
sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func and shift, SS, FF and TT, extracted | not negative  `signoff_final` |
| Hold slack, same | not negative | +11.7 ps (FF); +12.1 ps on `route_slew` | `signoff_final`, `route_slew` |
| Insertion delay clk_tl, clk_fab, clk_noc (SS, extracted) | at most 350 ps | 280.9, 281.7, 234.9 ps (FF 179.3, 190.9, 156.3) | `route_slew`, `make clock-targets` |
| Skew across clk_tl and clk_fab sinks, gated sinks and macros included | at most 80 ps | 26.2 ps (FF 29.4) | `route_slew`, `make clock-targets` |
| Skew within clk_noc | at most 80 ps | 10.0 ps (FF 9.5) | `route_slew`, `make clock-targets` |
| Clock at each regional gate | at most 150 ps | 48 to 94 ps (FF 33 to 62) | `route_slew`, `make clock-targets` |
| ctl_rx beats in the workload window | at least 99.5% | 100.00% (unaligned run 88.39%, open) | `signoff_final` |
| ctl_tx beats in the workload window | at least 99.5% | 100.00% | `signoff_final` |
| Shortest read round trip in the window | at least 500 ns | 501 ns | `signoff_final` |
| SLVT share of cells | at most 25% | 5.95% | `route_slew`, `make vt-share` |
| Utilization (cells, taps, macros over the core) | 50% | 54.56%, open | `route_slew`, `make utilization` |
| Outline | 2:1, long side east-west | core 331.776 x 165.780 um, die 336.096 x 170.100 um | `route_final` |
| Static IR drop per rail | at most 3% | VDD 1.09%, VSS 1.22% | `signoff_final` |
| Power at SS on the workload | none | 99.76 mW: 73.8 mW in the cells (49.8 internal, 22.2 switching, 1.8 leakage) and 26 mW in the six macros as stated | `signoff_final` |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | `signoff_final` |
| Slew, capacitance and fanout limits | met | 25 pins of the scan_en tree at up to 0.351 ns against 0.32 ns at SS; met on `route_slew` | `signoff_final`, `route_slew` |
| Scan shift through all 16 chains | every bit | 27,405 flops on 16 chains, pass | `route_slew`, `make scan-shift` |
| No control output unknown after reset | none | pass | `make xcheck` |
| Coverage of lines and branches | at least 90% | no figure while the unaligned run fails; 100% and 100% with its rate check off | `signoff_final`, scratch run |
| Cells after synthesis | planned about 50,000; check at 150,000 | 114,554 (27,405 flops) | `route_final` |

The regional clock gates' locations, clocks and enable slacks are in
`doc/clock_gates.rst`.

## Open items

- The bench's unaligned run reaches 88.39% on `ctl_rx`: at NUM_TAGS = 32 an
  unaligned 4 KB transfer runs out of tags before ring lines, and 64 tags
  gave 95.16%, still short. The same run fails on the synthesized and final
  netlists, and its failure keeps coverage from a figure and mutants from
  being drawn. Tag counts that are not a power of two stop on a reassembly
  assertion.
- Utilization is 54.61% against 50%: the outline gives the scan netlist 50%,
  and the clock trees, port buffers, about 13,000 hold buffers and repair
  add the rest.
- Second review cases S3 (host writes can starve DMA read data on `fab_m`)
  and S4 (a `fab_s` write offered during `rst_tl_n` is executed after it) are
  open (`doc/design_review.rst`).
- Host writes reach `fab_m` at one 64-byte word every two clk_fab cycles.
- The hand-off views (LEF, Liberty, SPEF) are not built by make yet.
- `make signoff` has not been run end to end as one command from a clean
  checkout. Its parts have: the flow to GDS in a clean build folder, the own
  checks, and the sign-off run. CI runs the flow through placement and the
  own checks' failing cases.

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

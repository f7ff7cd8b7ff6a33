# Marias-BRG

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric, implemented as one flat ASAP7 block, `marias_brg`, at
1 GHz. It takes a 256-bit TLP stream in each direction on the controller side,
a 512-bit AXI4-Stream in each direction at 500 MHz on the fabric side and a
32-bit APB4 configuration port, and carries a 288-bit NoC link in each
direction through the block from west to east. Completions are reassembled in a
16 KB ring of four 256x128 SRAMs and write payload waits in a 4 KB buffer of two
64x256 SRAMs.

![Routed layout of revision C, run route_c2: ring macros in the west half, write buffer macros in the east half, clock trunk corridor on the centre line](doc/layout.png)

**Status: revision C is signed off with SIGNOFF PASS as release 1.3.**
`make signoff SIGNOFF_FLAGS=--release`, run once as one command on commit
209bb8b in the project's folder (run `release_1_7`, record in
`runs/release_1_7.rst`), reused the layout that run `route_c2` had built from
scratch with the same RTL, flow and constraints, passed every own check on
it, and ended `SIGNOFF PASS marias_brg: 29 passed` (frozen, antenna,
rebuilt, levels and faults not applicable), with the lock check passing and
the record check finding all 32 figures within 2% of `runs/signoff.csv`.
The release was not rebuilt in a clean clone.

## Revisions

| Revision | What it is | How it is built |
|---|---|---|
| A | The design of release 1.1 | at commit d68230d: `make route gds`; release 1.1 itself at its commit, 1b6eb84 |
| B | Revision A with the configuration port of *Marias-BRG interface* (privileged writes, `STATUS[3]`), made as a metal-only ECO on revision A's spare cells; `ID` 0x4252_4702 | at commit d68230d: `make signoff` (the patches in `eco/rev_b/`, `eco/rev_b.mk` and the ECO stages of `tools/eco.mk`, which the build no longer includes) |
| C | Revision B's RTL with eight faults at the ports mended (*Marias-BRG specification*, Revisions; record `runs/rev_c.rst`), laid out anew; `ID` 0x4252_4703 | `rtl/` and `tb/` as they stand: `make route gds`, `make signoff` |

## Releases

| Release | Commit | Verdict | Run and record |
|---|---|---|---|
| 1.0 | 1126522 | SIGNOFF FAIL: the timing audits ran past their time-out, the record held older figures, and bench, coverage, mutants and gatesim stayed open on the unaligned run; utilization 54.7% | `release_1_0`, `runs/release_1_0.rst` |
| 1.1 | 1b6eb84 | SIGNOFF PASS with `--release`, 29 passed, every own check passing | `release_1_4`, `runs/release_1_4.rst` |
| 1.2 | d68230d | SIGNOFF PASS with `--release`, 29 passed, every own check passing. Revision B, a metal-only ECO of 1.1: masks V1, M2, V2, M3, V3 and M4 changed, no base layer | `release_1_6`, `runs/release_1_6.rst`, `runs/eco_rev_b.rst` |
| 1.3 | 209bb8b | SIGNOFF PASS with `--release`, 29 passed, every own check passing. Revision C, a new layout | `release_1_7`, `runs/release_1_7.rst`, `runs/rev_c.rst` |

Runs `release_1_1` (commit 395378e, SIGNOFF FAIL on one port buffer) and
`release_1_3` (commit 857c312, SIGNOFF PASS with utilization at 54.45%
against 50%) were release runs that left items open, and made no release.
Run `release_1_5` (commit d60e2a3) was stopped when its scan shift check
found no patched netlist, which `make signoff` did not then build.

## Targets and results

Every figure comes from run `release_1_7` (`make signoff SIGNOFF_FLAGS=--release`
of commit 209bb8b, release 1.3, revision C) on the layout of run `route_c2`
unless the row names another run. Runs are rows of `runs/runs.csv` with
records in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func and shift, SS, TT and FF, extracted | not negative | +148.6 ps (func SS); func TT +263.5, FF +318.3; shift +458.3 at SS | `release_1_7`, 209bb8b |
| Hold slack, same | not negative | +12.1 ps (FF); +36.9 at SS, +20.4 at TT | `release_1_7`, 209bb8b |
| Insertion delay clk_tl, clk_fab, clk_noc (SS, extracted) | at most 350 ps | 287.4, 306.2, 255.1 ps (FF 185.0, 210.1, 169.9) | `release_1_7`, `make clock-targets` |
| Skew across clk_tl and clk_fab sinks, gated sinks and macros included | at most 80 ps | 42.9 ps (FF 42.9) | `release_1_7`, `make clock-targets` |
| Skew within clk_noc | at most 80 ps | 13.2 ps (FF 12.7) | `release_1_7`, `make clock-targets` |
| Clock at each regional gate | at most 150 ps | 34.1 to 102.4 ps (FF 20.8 to 69.7) | `release_1_7`, `make clock-targets` |
| Slew, capacitance, fanout and port buffers | met | met (electrical 13 of 13) | `release_1_7`, 209bb8b |
| ctl_rx and ctl_tx beats in the workload window | at least 99.5% | 100.00%, 100.00% | `release_1_7`, 209bb8b |
| ctl_rx beats, unaligned 4 KB reads with seven 4 KB writes ahead of every eight on `fab_s` | at least 99.5% | 99.72% (ctl_tx 92.54%, shared with the writes) | `release_1_7`, 209bb8b |
| ctl_rx beats, sustained host writes (fab_m always ready) | at least 99.5% | 100.00%; at fab_m ready 3 of 4 every ready cycle moves a word | `release_1_7`, 209bb8b |
| Shortest read round trip in the window | at least 500 ns | 504 ns (500 ns in the unaligned run) | `release_1_7`, 209bb8b |
| SLVT share of cells | at most 25% | 6.27% | `release_1_7`, `make vt-share` |
| Utilization (cells, taps, macros over the core) | 50% (own check 49% to 50%) | 49.71% | `release_1_7`, `make utilization` |
| Outline | 2:1, long side east-west, die at most 69,000 um2 | core 364.176 x 181.980 um, die 368.496 x 186.300 um (68,651 um2), the same as release 1.1's | `release_1_7` |
| Spare cells | about 1% of the cell area | 124 clusters, 1,860 cells, 231.4 um2 (0.97% of the routed cell area), 248 flops on the chains | `route_c2` |
| Static IR drop per rail | at most 3% | VDD 1.09% (6.87 mV), VSS 1.09% (6.84 mV) (estimates: the macros count only their stated power) | `release_1_7`, 209bb8b |
| Power at SS on the workload | none | 107.27 mW, 2.09 mW of it leakage (run `rec_c`, same layout) (estimate: the six macros count their stated power) | `release_1_7`, 209bb8b |
| DRC, LVS, routing on M1 to M7 | clean | pass (DRC as the command samples the windows: 141 of 703, 0 violations); 0 router violations | `release_1_7`, 209bb8b |
| Timing audits: clocks, SDC, constrained paths, exceptions | pass | pass (28, 23, 19 and 3 items) | `release_1_7`, 209bb8b |
| Scan shift through all 16 chains | every bit | 31,533 flops on 16 chains (248 of them spares), pass | `release_1_7`, `make scan-shift` |
| No control output unknown after reset, each reset pin held for its minimum length | none | pass | `release_1_7`, `make xcheck` |
| Equivalence of the placed netlist with the RTL | proved | EQUIVALENT (`make equivalence`); sign-off equiv 6 of 6, rtl 6 of 6 | `release_1_7`, 209bb8b |
| Coverage of lines and branches | at least 90% | 100% of lines, 99.80% of branches (the two never taken: a counter saturating on a double event, posted data credits due beyond 16 in one cycle) | `release_1_7`, 209bb8b |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 in control (survivors in `runs/mutants.rst`) | `release_1_7`, 209bb8b |
| Gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 | `release_1_7`, 209bb8b |
| Cells after synthesis | about 130,000 planned; check at 260,000 | 128,453 in the sign-off's count (128,459 in synthesis's, 31,285 flops) | `release_1_7` |
| Hold cells in the routed layout | as few as the paths need | 12,110 | `route_c2` |

The regional clock gates' locations, clocks and enable slacks at SS and FF
are in `doc/clock_gates.rst`, generated from the layout of run `route_c2`.
The worst paths of the release layout are in `runs/release_1_7.rst`.

## Open items

- The four-state reset check holds each reset pin for its minimum length
  and passes, but it also passes with resets far shorter than the minimums
  (run `xcheck_min`), so it does not show that those lengths are needed.
- The bench runs the mix of DMA writes and unaligned reads at its default
  seed. Other seeds and 96 tags ran only in a scratch harness outside the
  project (`runs/rev_c.rst`).
- A DMA write below 4 GB has a 3-DW header and starts only in slot 0, so
  such writes back to back take 9 beats on `ctl_tx` against 8.5 with a 4-DW
  header. That figure is derived, and no run measures a stream of DMA writes
  below 4 GB.
- The assertions that hold the counter snapshot stable while its
  acknowledge crosses (`snapshot_held`, `snapshot_held_tl`) live in the
  RTL, since the sign-off does not let the testbench reach inside the
  design; the testbench's case sweeps counter reads met by `rst_tl_n` at
  the ports.
- On revision C a host read answer offered at a full write buffer is not
  taken, so the full-buffer case no longer reaches the path "answer taken
  at a full buffer, then `rst_fab_n`".
- A replayed held read on `fab_m` at `rst_fab_n` is reported as a read with
  none expected rather than by the held-read check, and a fabric completion
  for a host read lost at `rst_tl_n` has a case only in `test=errors`.
- The `fab_m` rule at `rst_tl_n` is judged at the port
  (`runs/bench_rev_b.rst`); its branch for a port left idle was not seen to
  fail on a bad copy, host write and host read packets were not started
  late on one, and a beat that waits behind a stalled port past the end of
  the reset is not judged.
- Six of the 50 drawn mutants survive (20, 22 and 28 of the whole draw, 94,
  104 and 107 in control). They are the changes answered in
  `runs/mutants.rst` for earlier draws. Four change no output, as read in
  the RTL; the sign-off's proof for them ended with no verdict, so this
  rests on reading. Mutant 22 changes only `fab_m_tdata` lanes whose `tkeep`
  is zero, which the interface leaves undefined. Mutant 107 moves a read's
  time-out inside the scan allowance that the specification gives.
- The `rst_fab_n` case of a waiting read (review case U3) has the clk_tl
  copy of the reset enter in the cycle in which the MRd is placed, found and
  required at the ports through two fixed latencies (placement to `ctl_tx`,
  reset to `fab_tl_active`). The sign-off does not let the testbench reach
  inside the design, so these latencies were confirmed once with probes in a
  build outside the sign-off. A change of either in the RTL would move the
  case off that cycle unseen.
- The sign-off's simulator build dropped a compare of a class handle with
  null that shared a condition with other terms, which weakened one check
  of the T1 case. The testbench keeps such compares in statements of their
  own, and no other such condition is left in it.

## Hand-off views

`make views` builds the views of the routed block into
`build/marias_brg/views/`. They are never committed. `doc/integration.rst`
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
clone of commit 209bb8b it passed 16 of 16 steps in about 1,050 s (run
`ci_c`), beside the own checks of release 1.3's run; without the mask
difference of release 1.2's ECO, a clean clone of commit 7fcd39f passed 15 of
15 steps in about 900 s (run `ci_d`).
Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench's twelve runs, through the sign-off function checks |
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
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF of each clock, re-timed from a sign-off run's reports (`SIGNOFF_RUN_DIR`) and split into cells, wire, clock and derate |
| `make signoff` | the flow to GDS, the own checks and the whole sign-off run; `SIGNOFF_FLAGS=--release` for a release |

Revision B's ECO (`eco/`, `tools/eco.mk`, `flow/eco_*.tcl`,
`flow/eco_splice.py`, the mask difference of `checks/masks.mk` and the ECO
path report of `checks/layout.mk`) stays in the tree for release 1.2 and
runs at its commit, d68230d; the build and CI no longer use it.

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

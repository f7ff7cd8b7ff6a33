# Marias-BRG

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric, implemented as one flat ASAP7 block, `marias_brg`, at
1 GHz. It takes a 256-bit TLP stream in each direction on the controller side,
a 512-bit AXI4-Stream in each direction at 500 MHz on the fabric side and a
32-bit APB4 configuration port, and carries a 288-bit NoC link in each
direction through the block from west to east. Completions are reassembled in a
16 KB ring of four 256x128 SRAMs and write payload waits in a 4 KB buffer of two
64x256 SRAMs.

![Routed layout of revision B, run eco_rev_b3 (the base of release 1.1 with the metal-only ECO): ring macros in the west half, write buffer macros in the east half, clock trunk corridor on the centre line](doc/layout.png)

**Status: release 1.2 (revision B, a metal-only ECO of release 1.1) is signed off with SIGNOFF PASS.**
`make signoff SIGNOFF_FLAGS=--release`, run once as one command from a clean
checkout of commit d68230d with an empty build folder (run `release_1_6`,
record in `runs/release_1_6.rst`), rebuilt release 1.1's layout to the same
DEF, made the ECO on its spare cells, passed every own check on the patched
layout, and ended `SIGNOFF PASS marias_brg: 29 passed` (lock, antenna,
rebuilt, levels and faults not applicable) in 3 h 32 min, with the frozen
check passing 20 of 20 items and the record check finding all 31 figures
within 2% of `runs/signoff.csv`. The lock check was not applicable there
because the clone stood outside the project's folder; on its own, for the
same commit, it passed (run `lock_1_6`). Masks to make again: V1, M2, V2, M3,
V3 and M4.

## Revisions

| Revision | What it is | How it is built |
|---|---|---|
| A | The design of release 1.1: `rtl/` and `tb/` as they stand | `make route gds` into `build/marias_brg`; the routed DEF equals release 1.1's (run `base_rev_a`). Release 1.1 itself is built from its commit, 1b6eb84 |
| B | Revision A with the configuration port of *Marias-BRG interface* (Configuration registers): writes to `CTRL`, `REQUESTER_ID` and `CPL_TIMEOUT` need `apb_pprot[0]`, a refused write sets `STATUS[3]`, and `ID` reads 0x4252_4702. Made as a metal-only ECO on revision A's spare cells | `make rev-b-sources` patches a copy of `rtl/`, `tb/` and the design description with `eco/rev_b/*.patch` into `build/rev_b/src`; `make eco eco-gds` connects the spares that `eco/rev_b/patch.tcl` lists on revision A's routed database and routes the changed nets into `build/rev_b`; `make signoff` builds both and signs off revision B |

`eco/rev_b/make_patch.py` writes the patch from its gate list and the base
layout, and `eco/rev_b/cones.py` lists the registers whose next state
differs between the revisions' netlists and simulates the patched netlist
against revision B; the equivalence checks prove it. The sign-off
configuration, `signoff/marias_brg.toml`, is revision B's, with a `[frozen]`
table that holds the base layout's cells, pins, outline, clock tree and
every mask above M4.

## Releases

| Release | Commit | Verdict | Run and record |
|---|---|---|---|
| 1.0 | 1126522 | SIGNOFF FAIL: the timing audits ran past their time-out, the record held older figures, and bench, coverage, mutants and gatesim stayed open on the unaligned run; utilization 54.7% | `release_1_0`, `runs/release_1_0.rst` |
| 1.1 | 1b6eb84 | SIGNOFF PASS with `--release`, 29 passed, every own check passing | `release_1_4`, `runs/release_1_4.rst` |
| 1.2 | d68230d | SIGNOFF PASS with `--release`, 29 passed, every own check passing. Revision B, a metal-only ECO of 1.1: masks V1, M2, V2, M3, V3 and M4 changed, no base layer | `release_1_6`, `runs/release_1_6.rst`, `runs/eco_rev_b.rst` |

Runs `release_1_1` (commit 395378e, SIGNOFF FAIL on one port buffer) and
`release_1_3` (commit 857c312, SIGNOFF PASS with utilization at 54.45%
against 50%) were release runs that left items open, and made no release.
Run `release_1_5` (commit d60e2a3) was stopped when its scan shift check
found no patched netlist, which `make signoff` did not then build.
Release 1.1 carries the fourth RTL freeze (commit 3ab4f5e,
`runs/rtl_freeze.rst`) on the 69,000 um2 outline with spare cells
(`runs/route_spares.rst`).

## Revision B

Revision B's layout is run `eco_rev_b3` (commit e402865, record
`runs/eco_rev_b.rst`): release 1.1's routed database rebuilt from `rtl/`
(run `base_rev_a`, DEF identical to release 1.1's) with 20 spare gates and
one spare flop connected and 49 nets routed on M2 to M4. Its sign-off
checks were first run group by group on that layout (the table below), and
then as release 1.2's one run (`release_1_6`), which rebuilt the same
layout byte for byte.

| Check | Result | Run |
|---|---|---|
| Frozen: ports, placement, base layers, pins, pin order, outline, clock tree, layers V4 to M9 | pass, 20 of 20; cells added 1 and removed 1 (the spare flop renamed after its register, excepted), resized 0, moved 0; nets rerouted 49 | `eco_rev_b3` |
| Masks changed (own `make mask-diff`) | V1, M2, V2, M3, V3, M4; no base layer | `eco_rev_b3` |
| Equivalence with revision B's synthesis, and with its RTL | pass, pass | `eco_rev_b3` |
| Setup and hold, func and shift, SS, TT and FF | pass, 36 of 36: +112.5 ps setup at SS, +12.0 ps hold at FF | `eco_rev_b3` |
| Slew, capacitance, fanout, port buffers | pass, 13 of 13 | `eco_rev_b3` |
| New paths of the ECO | at least +607.1 ps of setup at SS and +114.3 ps of hold at FF | `eco_rev_b3`, `make eco-paths` |
| Scan shift through all 16 chains | 31,347 flops, pass (the used spare flop among them) | `eco_rev_b3`, `make scan-shift` |
| Utilization, SLVT share | 49.71%, 7.35% | `eco_rev_b3`, own checks |
| Insertion, skew and gate clocks at SS | unchanged: 301.9, 303.8, 254.8 ps; skew 29.3 and 21.3 ps; gates 33.2 to 104.4 ps | `eco_rev_b3`, `make clock-targets` |
| Testbench, coverage, mutants on revision B | bench 18 of 18; 100% of lines, 99.9% of branches; mutants 26 of 30 and 17 of 20 | `fn_rev_b`, `runs/bench_rev_b.rst` |
| Gate-level simulation, synthesized and patched netlists | 22 of 24 at first: `test=resets` failed from seed2 on both netlists, a fault of the testbench's reset model that revision A's RTL and netlist showed too; 24 of 24 with the model mended (`runs/bench_rev_b.rst`, Gate-level simulation) | `fn_rev_b`, `gatesim_rev_b` |
| Layout record: placement, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, goals | pass, 20 checks (placement, grid, routing, power 107.96 mW with 2.31 mW leakage, IR drop 1.32%, DRC on 141 of 703 windows with 0 violations, LVS, corners, parasitics, size, structure, crossings, macros, frozen, equiv, rtl, slack, electrical); the goals check erred on the three bench goals, which this run did not measure and run `fn_rev_b` passed; 9 figures recorded (wire 1,489.3 mm, 126,285 cells in revision B's synthesis against 130,146 in revision A's) | `rec_rev_b` |
| Timing audits: clocks, SDC, constrained paths, exceptions | pass (28, 23, 19 and 3 items) | `audits_rev_b2` |

The timing audits (clocks, SDC, constrained paths, exceptions) ran on
revision B's layout on their own in run `audits_rev_b2` and passed (28, 23,
19 and 3 items), after a first try beside the layout record was stopped when
the machine ran out of memory. The figures of the layout record and of the
function record were written to `runs/signoff.csv` with `--record`; the
audits' figures there are still those of release 1.1.

## Targets and results

Every figure comes from run `release_1_6` (`make signoff` of commit d68230d
from a clean checkout, release 1.2, revision B) unless the row names another
run. Its base layout is that of run `route_spares` (commit 7776b6f, the same
RTL and flow), and its patched layout that of run `eco_rev_b3`. Runs
are rows of `runs/runs.csv` with records in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func and shift, SS, TT and FF, extracted | not negative | +112.5 ps (func SS); func TT +260.3, FF +311.8; shift +512.3 at SS | `release_1_6`, d68230d |
| Hold slack, same | not negative | +12.0 ps (FF); +33.7 at SS, +21.8 at TT | `release_1_6`, d68230d |
| Insertion delay clk_tl, clk_fab, clk_noc (SS, extracted) | at most 350 ps | 301.9, 303.8, 254.8 ps (FF 191.6, 199.9, 170.2) | `release_1_6`, `make clock-targets` |
| Skew across clk_tl and clk_fab sinks, gated sinks and macros included | at most 80 ps | 29.3 ps (FF 29.7) | `release_1_6`, `make clock-targets` |
| Skew within clk_noc | at most 80 ps | 21.3 ps (FF 14.8) | `release_1_6`, `make clock-targets` |
| Clock at each regional gate | at most 150 ps | 33.2 to 104.4 ps (FF 20.2 to 64.3) | `release_1_6`, `make clock-targets` |
| Slew, capacitance, fanout and port buffers | met | met (electrical 13 of 13) | `release_1_6`, d68230d |
| ctl_rx and ctl_tx beats in the workload window | at least 99.5% | 100.00%, 100.00% | `release_1_6`, d68230d |
| ctl_rx beats, unaligned 4 KB transfers | at least 99.5% | 99.67% (ctl_tx 99.94%) | `release_1_6`, d68230d |
| ctl_rx beats, sustained host writes (fab_m always ready) | at least 99.5% | 100.00%; at fab_m ready 3 of 4 every ready cycle moves a word | `release_1_6`, d68230d |
| Shortest read round trip in the window | at least 500 ns | 504 ns (500 ns in the unaligned run) | `release_1_6`, d68230d |
| SLVT share of cells | at most 25% | 7.35% | `release_1_6`, `make vt-share` |
| Utilization (cells, taps, macros over the core) | 50% (own check 49% to 50%) | 49.71% | `release_1_6`, `make utilization` |
| Outline | 2:1, long side east-west, die at most 69,000 um2 | core 364.176 x 181.980 um, die 368.496 x 186.300 um (68,651 um2) | `release_1_6` |
| Spare cells | about 1% of the cell area | 127 clusters, 1,905 cells, 237.0 um2 (0.99%), 254 flops on the chains; revision B uses 20 gates of 11 clusters and one flop | `route_spares`, `eco_rev_b3` |
| Static IR drop per rail | at most 3% | VDD 1.22%, VSS 1.32% (estimates: the macros count only their stated power) | `release_1_6`, d68230d |
| Power at SS on the workload | none | 107.96 mW, 2.31 mW of it leakage (estimate: the six macros count their stated 42.8 mW) | `release_1_6`, d68230d |
| DRC, LVS, routing on M1 to M7 | clean | pass (DRC as the command samples the windows: 141 of 703) | `release_1_6`, d68230d |
| Timing audits: clocks, SDC, constrained paths, exceptions | pass | pass (28, 23, 19 and 3 items) | `release_1_6`, d68230d |
| Scan shift through all 16 chains | every bit | 31,347 flops on 16 chains (254 of them spares), pass | `release_1_6`, `make scan-shift` |
| No control output unknown after reset | none | pass | `release_1_6`, `make xcheck` |
| Equivalence of the placed netlist with the RTL | proved | revision A's placed netlist equivalent (`make equivalence`); revision B's patched layout equivalent to its synthesis and its RTL (sign-off equiv 6 of 6, rtl 6 of 6) | `release_1_6`, d68230d |
| Coverage of lines and branches | at least 90% | 100% of lines, 99.9% of branches | `release_1_6`, d68230d |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control; 27 of 30 with the later case for mutant 13 (run `mut13_rev_b`) | `release_1_6`, d68230d |
| Gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 | `release_1_6`, d68230d |
| Cells after synthesis | about 130,000 planned; check at 260,000 | revision B: 126,285 in the sign-off's count (126,291 in synthesis's, 31,094 flops); revision A 130,146 (run `release_1_4`) | `release_1_6` |
| Hold cells in the routed layout | as few as the paths need | 11,265 (10,250 on the smaller outline, run `release_1_3`; 13,277 before the chain reorder, run `route_base`) | `route_spares`, same layout |

The regional clock gates' locations, clocks and enable slacks at SS and FF
are in `doc/clock_gates.rst`, generated from the patched layout of `eco_rev_b3`,
which run `release_1_6` rebuilt byte for byte and reported again unchanged.
The worst paths of the release layout are in `runs/release_1_6.rst` and
`runs/release_1_6_paths.rst`.

## Open items

- Release 1.2's run (`release_1_6`) did not compare the lock, because its
  clone stood outside the project's folder; the lock check passed on the
  same commit on its own (run `lock_1_6`).
- The testbench's reset model was mended after run `fn_rev_b` (a host read
  held on `fab_m` at `rst_fab_n` owes exactly one CA, and the fabric model
  leaves unanswered a host read that it takes after `fab_tl_active` falls),
  and gate-level simulation passed 24 of 24 with it (run `gatesim_rev_b`).
  Revision A's netlists were not run with the mended testbench, a replayed
  held read is reported as a read with none expected rather than by the
  held-read check, and a fabric completion for a host read lost at
  `rst_tl_n` now has a case only in `test=errors`.
- The equivalence checker gave no verdict on revision B's patched netlist
  (run `eco_eq_rev_b`, INCONCLUSIVE twice, 388 registers unpaired, the spare
  flops among them). The sign-off's equiv and rtl checks prove that netlist
  (run `eco_rev_b3`), and `make signoff` keeps the checker's proof of the
  base's placed netlist as its own check.
- The `fab_m` rule at `rst_tl_n` was corrected in *Marias-BRG interface* to
  the specification's: a packet whose first beat the gearbox built before
  the reset reached clk_fab is delivered and closed, which release 1.1 does
  too. The testbench judges it at the port (`runs/bench_rev_b.rst`); its
  branch for a port left idle was not seen to fail on a bad copy, host write
  and host read packets were not started late on one, and a beat that waits
  behind a stalled port past the end of the reset is not judged.
- Mutant 13 of revision B's draw (a stuck bit of the second ring macro's
  write queue search) survived run `fn_rev_b` without a case. The model
  run's reverse-order reads now run on every ring macro and put the oldest
  read's word in every queue entry with bit 1 of its line set and clear, and
  catch it (run `mut13_rev_b`: 27 of 30 and 17 of 20, record
  `runs/mutants.rst`). Release 1.2's run was started before this case
  existed. Coverage and gate-level runs were not repeated with it, and other
  bits of the line search are not covered entry by entry.
- Six of the 50 drawn mutants survive (run `fn_merged` on this testbench:
  27 of 30 and 17 of 20 caught; survivors 20, 22 and 27 of the whole draw,
  94, 104 and 107 in control). Each was read in the RTL and compared output
  by output over all twelve runs with and without it (run `ports_mut`,
  record `runs/mutants.rst`). Four change no output, as read in the RTL;
  the sign-off's proof for them ended with no verdict, so this rests on
  reading. Mutant 22 changes only `fab_m_tdata` lanes whose `tkeep` is zero,
  which the interface leaves undefined. Mutant 107 moves a read's time-out
  inside the scan allowance that the specification gives. Survivors 8 and
  100 of run `release_1_3` are caught by the errors run's case of dropped
  completions behind a read's last one, whose 15-cycle bound has no slack on
  one clk_fab phase.
- A DMA write cut by `rst_fab_n` is checked for exactly the pieces whose
  bytes had all been taken on `fab_s` (run `bench_cuts`, 40 cuts in
  `+test=reset_fab`). This holds while the write buffer has free lines. A
  beat still in the `fab_s` port registers when the buffer is full is lost
  with the reset, which the ports cannot show and the specification does not
  settle, so the testbench fails any cut with more than 60 lines possibly in
  use, and cuts at a full buffer are not tested.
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

Revision B's views are built from its patched database by `make rev-b-views`
into `build/rev_b/views/`, and revision A's by `make views` into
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
clone of commit 1416a45 it passed 17 of 17 steps in 1,373 s (run
`ci_rev_b`), beside the timing audits and the function record of revision B,
which slowed it; the clean clone of commit 9b60a19 had taken 1,021 s (run
`ci_rel4`).
Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench's twelve runs on revision B's RTL, through the sign-off function checks |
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
| `make rev-b-sources`, `make rev-b-synth` | revision B's sources (the patched copy) and its synthesis |
| `make eco`, `make eco-gds` | revision B's ECO on the base layout, and its GDS |
| `make mask-diff` | the masks that differ between the base and the patched GDS (`mask-diff-cases` is its bad-input test) |
| `make eco-paths` | slack at SS and FF, slew and load through every net of the ECO, from a sign-off run (`SIGNOFF_RUN_DIR`) |
| `make eco-xcheck`, `make eco-equivalence` | the four-state check on revision B's RTL, and the equivalence checker on the patched netlist |
| `make signoff` | the base flow to GDS, revision B's ECO, the own checks and the whole sign-off run; `SIGNOFF_FLAGS=--release` for a release |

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

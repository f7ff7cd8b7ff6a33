# Marias-BRG

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric, implemented as one flat ASAP7 block, `marias_brg`, at
1 GHz. It takes a 256-bit TLP stream in each direction on the controller side,
a 512-bit AXI4-Stream in each direction at 500 MHz on the fabric side and a
32-bit APB4 configuration port, and carries a 288-bit NoC link in each
direction through the block from west to east. Completions are reassembled in a
16 KB ring of four 256x128 SRAMs and write payload waits in a 4 KB buffer of two
64x256 SRAMs.

![Placed layout: ring macros in the west half, write buffer macros in the east half, trunk corridor on the centre line](doc/layout.png)

**Status: not signed off.** The block has reached a placed database at 1 GHz
with scan flops, clock gates and a first (stock) clock tree. Routing, GDS and
the whole sign-off run are still to come, and several testbench runs still
fail (listed in `tb/pending`). RTL freeze has not been declared.

## Targets and results

Run names are rows of `runs/runs.csv`; most have a record in `runs/`. Clock
figures come from the stock tree builder on placement wire estimates and are
estimates until the planned trunk is built and the layout is extracted.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack at SS, clk_tl, placed | at least -50 ps | +47.3 ps | `place_integrated`, 3bad1ac |
| Setup slack at SS, clk_fab, placed | at least -100 ps | +208.9 ps | `place_integrated`, 3bad1ac |
| Setup slack at SS, clk_noc, placed | at least -50 ps | +110.2 ps | `place_integrated`, 3bad1ac |
| Setup and hold, both modes, SS and FF, extracted | not negative | not run (no routed layout) | |
| ctl_rx beats in the workload window | at least 99.5% | 100.00% (unaligned run 88.39%, open) | `bench_integrated`, 3bad1ac |
| ctl_tx beats in the workload window | at least 99.5% | 100.00% | `bench_integrated`, 3bad1ac |
| Shortest read round trip in the window | at least 500 ns | 501 ns | `bench_integrated`, 3bad1ac |
| Insertion delay clk_tl, clk_fab, clk_noc | at most 350 ps | clk_tl 292 to 356 ps derated (stock tree, placement wires), misses by 6 ps | `cts_gates`, f31111b |
| Skew across clk_tl and clk_fab sinks | at most 80 ps | 65 ps (stock tree, placement wires) | `cts_stock`, 6cde6ed |
| Arrival at each regional gate | at most 150 ps | 64 to 110 ps (stock tree, gates beside the corridor) | `cts_gates`, f31111b |
| SLVT share of cells | at most 25% | 1.8% | `place_integrated`, 3bad1ac |
| Utilization (cells, taps, macros over the core) | 50% | 51.7% | `place_integrated`, 3bad1ac |
| Outline | 2:1, long side east-west | core 331.8 x 165.8 um, die 336.1 x 170.1 um | `place_integrated`, 3bad1ac |
| Static IR drop per rail | at most 3% | not run | |
| Cells after synthesis | planned about 50,000; check at 150,000 | 113,323 (27,400 flops) at NUM_TAGS = 32 | `place_integrated`, 3bad1ac |
| DRC, LVS, antennas | clean | not run | |

## Open items

- Routing, GDS, the hand-off views and the whole sign-off run in both modes
  and every corner have not been done. The planned clock trunk in the
  corridor is not built; only a stock tree stage exists (`make cts`).
- The bench's unaligned run reaches 88.39% on `ctl_rx`: at NUM_TAGS = 32 an
  unaligned 4 KB transfer runs out of tags before ring lines. NUM_TAGS was set
  to 32, the bound nearest the planned instance count (`runs/num_tags.rst`).
  Tag counts that are not a power of two stop on a reassembly assertion.
- Second review cases S3 (host writes can starve DMA read data on `fab_m`)
  and S4 (a `fab_s` write offered during `rst_tl_n` is executed after it) are
  open (`doc/design_review.rst`).
- Mutants, coverage, the scan shift simulation, IR drop and the clock target
  script are not run yet. Every open item stands in `signoff/pending`.
- Host writes reach `fab_m` at one 64-byte word every two clk_fab cycles.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only its `SIGNOFF PASS` signs the block off), the
synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst` with their versions and the step each one runs, OpenROAD
(pictures), Verilator, and, for `make model` only, the Debian package rumur.

The test command is `make ci` (what CI runs, through `.ci/run`). Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL, through the sign-off function checks |
| `make model` | the Murphi models of the tag and ring protocol (outside CI) |
| `make synth` | synthesis at the SS corner |
| `make place` | floorplan, macros, pins, taps, power grid, scan flops, placement, chains |
| `make cts` | the clock tree stage |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make signoff` | the flow and the whole sign-off run |

`build/` holds every result and is never committed; a clean checkout rebuilds
everything from the committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and outcomes where requests meet
- `doc/integration.rst`: what the chip top needs
- `doc/design_review.rst`: the review findings, fixes and the runs that cover them
- `doc/model_checking.rst`: the Murphi models and what they found
- `doc/floorplan.rst`: outline, macros, pins and power grid
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something

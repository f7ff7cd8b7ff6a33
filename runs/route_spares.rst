Spare cells and the 50% outline
===============================

The locked limits now allow a die of 69,000 um2, so the outline rule of
*Floorplan, pins and power grid* gets the core it asks for, and spare cells
for metal-only changes went in at the same time. The RTL is the fourth
freeze (commit 3ab4f5e), unchanged. Run ``route_spares`` built it from
synthesis to GDS at commit 7776b6f (``make route gds``, eight threads, 19 min
35 s), and run ``rec_spares`` ran the sign-off's layout, logic and timing
checks on that layout with ``--record`` (``-j 8``, 65 min 53 s), leaving out
the function checks and the four timing audits (clocks, sdc, constrained,
exceptions), which the release run makes.

Spares
------

The spare stage adds 127 clusters after the first global placement (92 on
the 16 x 7 grid, 35 over the receive, reassembly and splitter regions),
1,905 cells and 237.0 um2, 0.99% of the routed cell area. A first try with a
14 x 6 grid and 4 x 2 over each region gave 103 clusters and 0.87%, with the
region grids no denser than the even one, so both grids were raised before
routing. That first try was judged after the tree (``make cts cts-report``):
setup met at every clock after the repair, hold +8.9 ps with estimated
wires, the gates' clocks 47.7 to 110.6 ps and 48.4% of the core taken, so
the larger grids went straight on to GDS. 108 clusters hang behind a regional gate, the rest on the ungated
taps, clk_noc and clk_apb. The 254 spare flops joined their domains' chains.

::

  SPARE 127 clusters (92 on the even grid), 1905 cells, 237.0 um2, 1.07 % of the cell area
  CHECK PASS chains             31347 of 31347 flops on 16 chains, lengths 2269 ... 153
  Verdict: EQUIVALENT (exit 0)

The 1.07% counts the cells at global placement, before the tree and repair.

Outline and results
-------------------

=========================================  ========================  ========================
Figure                                     release_1_3               route_spares
=========================================  ========================  ========================
Core (um)                                  346.0 x 172.8             364.2 x 182.0
Die (um2)                                  62,054                    68,651
Cell area, routed (um2)                    23,599                    23,968
Utilization, own check                     54.45%                    49.71%
Setup, func SS / TT / FF (ps)              +143.3 / +253.5 / +308.6  +112.5 / +260.3 / +311.8
Hold, func SS / TT / FF (ps)               +31.9 / +19.3 / +12.0     +33.7 / +21.8 / +12.0
Wire (mm)                                  1,478                     1,488
Power at SS (mW)                           107.59                    107.95
Static IR drop VDD / VSS                   1.05% / 1.03%             1.22% / 1.32%
Insertion clk_tl / clk_fab / clk_noc (ps)  301.7 / 293.8 / 265.1     301.9 / 303.8 / 254.8
Skew clk_tl and clk_fab (ps)               33.5                      29.3
Clock at the gates (ps)                    47.7 to 97.4              33.2 to 104.4
=========================================  ========================  ========================

- The worst setup path at SS moved from the splitter's address cut to the
  reassembly time-out scan (``u_reasm.now[0]`` to
  ``u_reasm.scan2_expired``, +112.5 ps), 835 ps of cells and 3 ps of wire,
  a logic-depth path that the larger outline did not lengthen. The repair
  aims at a small positive slack before routing and stops there, so the
  figure moves with the placement.
- The trunk is about 10 um longer. Insertion grew by 10 ps on clk_fab and
  the transmit gate's clock by 7 ps, inside their limits.
- The NoC inputs to their first stage gained slack (+161.9 ps, from
  +146.1), and the ``fab_m_tready`` paths into the gearbox lost 27 ps
  (+219.0 ps), both at SS.
- The drop grew with the longer straps between the M9 pins, to 1.32% on
  VSS against 3%.

Sign-off (``rec_spares``): size, placement, design, structure, grid, equiv,
crossings, lvs, rtl, parasitics, electrical, slack (36 of 36), corners,
macros, power, ir, drc (141 of 703 windows) and routing (0 violations)
passed; goals failed only on the three bench figures, which this run did not
measure. ``--record`` wrote nine figures to ``runs/signoff.csv``.

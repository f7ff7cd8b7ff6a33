Clock trees
===========

clk_tl and clk_fab enter at the south edge beside the trunk corridor and
reach their sinks through a planned trunk: a spine north through the corridor,
branches of matched delay to the five regional clock gates and to the ungated
taps, and a tree from the tree builder below each gate and each tap. clk_noc
and clk_apb get trees from the builder alone. The stage is
``flow/clock_tree.tcl``; it reads the placed database and leaves timing repair
to the next stage.

Trunk
-----

- Roots. Three BUFx12 cells stand at the corridor's foot by the pins. The
  clk_tl north root drives the spine to the reassembly and splitter gates and
  the two northern taps, and the clk_tl foot root drives the receive and
  transmit gates and the two southern taps. Splitting the clk_tl root keeps the
  foot loads off the spine. The clk_fab root drives its spine to the gearbox
  gate and the two clk_fab taps by the north edge.
- Taps. The ungated sinks of each clock (port registers, gate control and the
  other ungated registers) are shared out by quarter of the die onto BUFx12 tap
  buffers locked at the corridor's edge, at the mean height of their sinks.
  clk_tl has four taps and clk_fab two.
- Gates. The five regional gates stay where the floorplan locked them, beside
  the corridor at the corner of their region nearest the spine. They are
  ICGx1 in the LVT flavour, which passes the clock 17 ps sooner than the RVT
  one on the same footprint.
- Wires. The spines and the builder's upper levels (nets that drive only
  buffers) are routed at twice the width and twice the spacing.
- Trees. The builder works only below the six tap nets and the five gated
  clock nets, with SLVT buffers. LVT buffers left the reassembly region at
  346 to 353 ps against the 350 ps limit.
- Matching. Each of the eleven branches is measured by the middle of its
  sinks' late arrivals and padded with BUFx6f cells in the corridor up to the
  slowest branch. A gate takes its padding ahead of its clock pin while it
  stays under 120 ps, which leaves the rest of the 150 ps limit to routing, and
  behind its output for the rest. One or two pads a branch are then resized to
  take up what is left.

The trunk cells are locked and their nets are kept from later repair. Because
the placer's check refuses fixed cells under a blockage, the corridor is
rebuilt as pieces that leave out exactly the trunk cells' sites.

Targets
-------

At SS with the late derate: insertion at most 350 ps on clk_tl, clk_fab and
clk_noc, at most 80 ps between any two sinks of clk_tl and clk_fab together
(gated registers and macro clock pins included) and within clk_noc, and at
most 150 ps to the clock pin of every regional gate. ``checks/clock_targets.tcl``
measures them on the routed layout with extracted parasitics, and
``checks/gate_report.tcl`` writes the report of the gates.

On the routed layout of the fourth freeze with spare cells (run
``route_spares``), with parasitics extracted by ``make clock-targets``:

==========================================  ============  ============  =======
Figure                                      SS            FF            Limit
==========================================  ============  ============  =======
Insertion clk_tl                            301.9 ps      191.6 ps      350 ps
Insertion clk_fab                           303.8 ps      199.9 ps      350 ps
Insertion clk_noc                           254.8 ps      170.2 ps      350 ps
Skew, clk_tl and clk_fab sinks together     29.3 ps       29.7 ps       80 ps
Skew, clk_noc                               21.3 ps       14.8 ps       80 ps
Clock at the regional gates                 33 to 104 ps  20 to 64 ps   150 ps
==========================================  ============  ============  =======

clk_tl has 24,971 sinks (1,010 ungated registers, 23,955 behind the gates and
six macro clock pins), clk_fab 5,057 and clk_noc 1,172, the spare flops
included. Skew is the spread of the late arrivals. Measured from the earliest
early arrival instead, it is 64.7 ps at SS. The gates' locations, clocks and
enable slacks are in the regional clock gate report, which ``make
gate-report`` writes.

The outline of this run is 5% wider and taller than that of run
``release_1_3``, so the trunk from the south pins to the northern gates is
about 10 um longer. Insertion grew by 0.2 ps on clk_tl and 10.0 ps on clk_fab,
and the transmit gate's clock by 7 ps, to 104.4 ps, all inside their limits.
The slowest clk_tl sink is still a ring macro's clock pin.

On placement estimates the branches met within 14.3 ps. Once routed, the
gated regions arrive 20 to 40 ps after the padded taps, because their leaf
wires grow while the pads are cells. The balance is still made on placement
estimates.

Chains are stitched by location after the first global placement, before
the tree exists, so neighbours on a chain sat under different leaves and
often in different regions. A scan link has no logic to cover the derated
clock difference, and 4,783 of the routed layout's 13,277 hold cells sat on
such links (run ``route_base``). At the end of the tree stage the flops of
each domain are therefore ordered by clock leaf, later leaves first, and cut
into chains of the same lengths as before (``flow/hold_chains.tcl``). The
links' hold cells fell to 365 and all hold cells to 10,396 (run ``hold_1``,
see *Hold repair at its causes*). The chain end can then land on a
synchronizer's first stage, so the repair after the tree moves the nearest
other flop to the end of such a chain (``flow/scan_ends.tcl``).

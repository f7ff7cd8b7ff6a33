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
  the corridor at the corner of their planned region nearest the spine (see
  *Floorplan, pins and power grid*, Regional clock gates). They are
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

On the routed layout of run ``route_c2``, with parasitics extracted by ``make
clock-targets`` (run ``own_c``):

==========================================  ============  ============  =======
Figure                                      SS            FF            Limit
==========================================  ============  ============  =======
Insertion clk_tl                            287.4 ps      185.0 ps      350 ps
Insertion clk_fab                           306.2 ps      210.1 ps      350 ps
Insertion clk_noc                           255.1 ps      169.9 ps      350 ps
Skew, clk_tl and clk_fab sinks together     42.9 ps       42.9 ps       80 ps
Skew, clk_noc                               13.2 ps       12.7 ps       80 ps
Clock at the regional gates                 34 to 102 ps  21 to 70 ps   150 ps
==========================================  ============  ============  =======

clk_tl has 25,150 sinks (1,012 ungated registers, 24,132 behind the gates and
six macro clock pins), clk_fab 5,065 (1,961 ungated, 3,104 behind the gearbox
gate) and clk_noc 1,168, the spare flops included. Skew is the spread of the
late arrivals. Measured from the earliest early arrival instead, it is 75.4 ps
at SS. The slowest sink at SS is a clk_fab reset synchronizer flop
(``u_rst_fab.chain[0]``), and the slowest clk_tl sink a splitter register.
The gates' locations, clocks and enable slacks are in the regional clock gate
report, which ``make gate-report`` writes.

On placement estimates the eleven branches met within 4.5 ps of one another,
at about 276 ps (run ``route_c2``). The balance is made on placement
estimates, and the routed spread of the late arrivals is the skew above.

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

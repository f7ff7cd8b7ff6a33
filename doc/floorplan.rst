Floorplan, pins and power grid
==============================

The floorplan follows the plan's drawing (see *Marias-BRG specification*,
Floorplan) on an outline that the flow computes from the synthesized netlist.
The scripts are in ``flow/``, one for each stage, with their settings in
``flow/settings.tcl``.

Every figure below comes from revision C with 38 tags, placed and routed on
the outline below in run ``route_c2`` (commit 6d1fa3d), unless it names
another run.

.. image:: layout.png

Outline
-------

The core is sized for the routed layout, not for the synthesized netlist.
The clock trees, port buffers, hold cells and repair add to the scan
netlist, and on run ``hold_1`` the routed cells came to 1.135 times the
synthesized cells with their scan growth. Taps and end caps take 0.40% of
the core at a 25 um pitch. So

  core = (1.135 x (cells + scan) + macros) / (0.50 - 0.0040)

as a 2:1 rectangle on an even number of 0.27 um rows (the rails pair up) and
a width on the 0.432 um macro grid, with a margin of eight rows (2.16 um) to
the die. The outline goal of the specification caps the die at 69,000 um2,
and where the rule asks for more the core is the largest such rectangle
inside the goal (``flow/floorplan.tcl``).

Spare cells (see below) count at their own size, one cluster for every
point of their grids, so the rule reads

  core = (1.135 x (cells + scan) + spares + macros) / (0.50 - 0.0040)

Synthesis gives 128,459 cells with 31,285 flops, 18,818 um2 of cells and
2,281 um2 of scan growth, the spare grids hold 157 clusters of 1.87 um2 (293
um2), and the macros take 8,730 um2 (four of 16.72 x 84.0 um and two of 33.25
x 46.8 um). The rule asks for 66,470 um2 of core. The next 2:1 outline on an
even number of rows (676 rows, 365.040 x 182.520 um) would need a die of
69,011 um2, above the outline goal, so the core is the largest one inside the
goal: 364.176 x 181.980 um on 674 rows in a die of 368.496 x 186.300 um
(68,651 um2), where the routed layout is expected at 50.1%. The sign-off
configuration holds these four sizes as goals. On the routed layout cells,
taps and macros take 49.71% of the core (run ``own_c``).

The band, the corridor and the macro channels keep their sizes (50 um, 10 um
and 10 um), which the NoC repeaters, the trunk and the macros' hold cells set,
and the macros and pins are placed from the core's centre lines, so they
follow the outline.

Macros
------

Macro origins sit on a grid of 2.16 um in y, where the rows (0.27 um) and the
M4 tracks (0.048 um) that the macro pins sit on agree, and 0.432 um in x,
where the sites (0.054 um) and the M5 tracks (0.048 um) agree.

=========================  ======  ===========================  ==============
Macro                      Orient  Core corner (die, um)        Role
=========================  ======  ===========================  ==============
``u_reasm.u_ring0``        MY      (14.256, 51.840)             ring, pair 0
``u_reasm.u_ring1``        R0      (41.040, 51.840)             ring, pair 0
``u_reasm.u_ring2``        MY      (65.664, 51.840)             ring, pair 1
``u_reasm.u_ring3``        R0      (92.448, 51.840)             ring, pair 1
``u_tx_asm.u_wbuf0``       MY      (237.168, 69.120)            write buffer
``u_tx_asm.u_wbuf1``       R0      (280.368, 69.120)            write buffer
=========================  ======  ===========================  ==============

- The ring macros start 12 um from the west core edge, which leaves a west
  strip for the APB registers, the synchronizers and the west NoC stages. No
  region holds them there, and in run ``route_c2`` the placer put most APB
  registers 17 to 30 um above the south edge across the west half, the
  eastbound stage 1 and the westbound stage 2 of the NoC link 88 to 300 um
  from the west edge, and the other two stages 43 to 128 um inside the east
  edge. The macros of a pair stand 10.06 um apart, and the pairs 7.9 um back
  to back. Their pins are on the macro's west edge, so the western macro of
  each pair is mirrored and both face the channel.
- The rings are centred on the core's height within the 2.16 um grid (93.84
  against 93.15 um), so they reach 42 um above and below the centre of the
  50 um NoC band.
- 70 um stay between the last ring macro and the corridor for the tag table
  and the reassembly control.
- The write buffers face each other across 9.95 um in the east half, the pair
  centred between the corridor and the east core edge, and lie inside the
  band (69.1 to 115.9 um against 68.2 to 118.2 um).
- Each macro is locked in place and has a 1 um halo in which the rows are cut,
  so no cell lies there.

Trunk corridor
--------------

A hard placement blockage 10.04 um wide stands on the centre line (x = 179.2
to 189.3 um) over the full core height, for the clk_tl and clk_fab trunk from
the south pins. It keeps every cell out. The tap cells that fall into it are
moved to its west edge, or to its east edge where a tap already stands
there, which keeps every cell within the tap distance. The trunk buffers go
into the corridor at the clock tree stage.

Regional clock gates
--------------------

Each of the five gates is locked 2 um from the corridor's edge at the corner
of its region nearest the spine, before the grid and placement:

==================  =========================  ====================================
Gate                Place (um)                 Region
==================  =========================  ====================================
``u_cg_rx``         175.8, 7.0 (west side)     receive, at the foot of the spine
``u_cg_tx``         191.3, 7.0 (east side)     transmit, at the foot of the spine
``u_cg_reasm``      176.2, 93.2 (west side)    reassembly, at the centre of the band
``u_cg_gearbox``    176.2, 123.1 (west side)   gearbox (clk_fab), north of the band
``u_cg_split``      191.3, 123.1 (east side)   splitter, north of the band
==================  =========================  ====================================

The ``ctl_rx`` valid, start, end and end-pointer pins are at the corridor end
of the receive pins, so the valid port register and the receive gate that it
opens a cycle ahead stand close together (enable slack +424 ps with ideal
clocks, run ``place_gates``).

The placer does not keep the receive region in the south half. In run
``route_c2`` most of the receive parser's flops, among them the 7,406 of its
posted queue (``u_rx_parser.u_post``), which feeds ``fab_m``, stand between
the middle of the band and the north edge (see Spare cells), so the tree
below ``u_cg_rx`` climbs from the foot of the spine. Its sinks still arrive
within the skew of the other regions (see *Clock trees*).

Spare cells
-----------

Spare gates and flops stand ready for metal-only changes after hand-off. The
flow adds them after the first global placement (``flow/spares.tcl``), in
clusters of fifteen cells that share one tie cell:

================  =====  ====================================================
Cell              Count  Use
================  =====  ====================================================
``NAND2x1``       2      any two-input function with the inverters
``NOR2x1``        2      the same, for active-low terms
``INVx2``         2      inversions, and the select of the multiplexer
``INVx4``         1      a stronger inversion or a repeater
``BUFx2``         1      a delay or a repeater on a short net
``BUFx4``         1      a repeater on a long net
``AO22x1``        1      a 2:1 multiplexer, with an inverter for its select
``AOI21x1``       1      an and-or term in one stage
``OAI21x1``       1      an or-and term in one stage
``SDFHx1``        2      a register, on a scan chain
``TIELOx1``       1      holds every input of the cluster low
================  =====  ====================================================

All are RVT cells of the sizes that synthesis uses most, 1.87 um2 a cluster.

- One cluster stands at each point of a 16 x 7 grid over the core, that is
  one every 22.8 x 26.0 um, which keeps any cell within about 17 um of a
  spare. Points on a macro, its halo with a 2 um margin, or the corridor are
  left out.
- The receive, reassembly and splitter regions, where most control logic
  sits, get a 5 x 3 grid each on top, over the box between the 10th and 90th
  percentile of the flops behind the region's clock gate. Their logic spreads
  wide (the receive box is 168.6 x 86.7 um, from the middle of the band north,
  the reassembly box 183.3 x 95.9 um around the ring macros, the splitter box
  71.5 x 33.1 um), so the boxes are taken from the placement rather than
  drawn.
- Run ``route_c2`` placed 124 clusters (92 on the even grid, 6 over the
  receive region, 11 over the reassembly region and 15 over the splitter,
  where the macros and the corridor take the other points), 1,860 cells and
  231.4 um2, 0.97% of the routed cell area. They count in the utilization
  like every other cell.
- A spare flop takes the clock net of the flop nearest to its cluster before
  the tree is built, so the tree builder hangs it on a leaf of the same tree
  as its neighbours, behind the same regional gate (of the 124 clusters, 105
  are behind a regional gate). An ECO flop is then clocked like the logic
  around it.
- The spare flops are scan flops with D tied low and SE on ``scan_en``, and
  the chain stitching takes them like every other flop of their domain, so
  the shift test covers them and a change that uses one leaves its chain as
  it is. They add 248 flops to the chains.
- Gate outputs stay open. The gates and tie cells are kept from repair, which
  would otherwise size or remove them. The flops are left free, because the
  tree builder refuses a sink that is kept from change.
- Every spare is named ``spare_<cluster>_<cell>_<index>``.

Rows and taps
-------------

Taps are placed at a 25 um pitch, with a tap cell as end cap at each row end
(3,845 taps and 1,348 end caps, 161 of them moved out of the corridor). The rows in the 10 um macro channels are
8.06 um long once the halos are cut, shorter than tapcell serves, but their
end caps are taps, so every row piece holds one. The tap stage places a tap in
any row piece left bare; on this floorplan there are none.

Pins
----

Pins are placed by script, interface by interface, each bus in bit order and
spread evenly over the unit that takes it, on tracks of its layer.

=======  =====  ======  ===========================================================
Edge     Pins   Layer   Interfaces, west to east or south to north
=======  =====  ======  ===========================================================
South    555    M5      ``ctl_rx`` over the receive side (x = 5 to 174 um, its
                        credits first and its valid bit last),
                        ``clk_tl`` and ``clk_fab`` at 183 and 185 um, at the foot
                        of the corridor, ``ctl_tx`` over the transmit side (194 to
                        363 um)
North    1,417  M5      ``fab_m`` and ``fab_tl_active`` over the gearbox (5 to
                        174 um), ``fab_s`` over the splitter (194 to 363 um)
West     704    M4, M6  APB, ``clk_apb`` and the resets below the band, ``clk_noc``
                        and ``rst_noc_n`` at its foot, ``noc_w_in`` on M4 and
                        ``noc_w_out`` on M6 across it, the scan ports above it
East     576    M4, M6  ``noc_e_out`` on M4 and ``noc_e_in`` on M6 across the band
=======  =====  ======  ===========================================================

The densest edge is the north one: 709 pins over 169 um, one every 0.239 um
(5.0 M5 tracks). Each NoC bus puts 288 pins over the 48 um of the band, one
every 0.167 um (3.5 M4 or 2.6 M6 tracks).

Power grid
----------

==========  ========  ==========  ===========================================
Layer       Width     Pitch       Role
==========  ========  ==========  ===========================================
M1, M2      0.018 um  row         rails along every row
M5          0.12 um   5.4 um      straps over the core and the macros, joined
                                  to the rails and to the macros' M4 supply bars
M6          0.288 um  5.4 um      straps across M5
M7          0.544 um  10.8 um     straps that climb from M6 to the mesh
M8, M9      1.6 um    21.6 um     mesh, which carries the block's VDD and VSS
                                  pins
==========  ========  ==========  ===========================================

- Each pitch holds one VDD and one VSS strap.
- The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
  0.114 um, which keeps the via arrays within the deck's cut spacing.
- The straps take 4.4% of the M5 tracks, 10.7% of M6 and 10% of M7, the
  layers on which signals also run.
- The grid check passes on VDD and VSS after placement. The static drop is
  not computed in this pass.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7, below the top routing layer
of the limits (M7). Pins stand on M4, M5 and M6.

Placement picture
-----------------

The picture shows the placed cells in grey, the six macros in blue, the NoC
band hatched in green, the trunk corridor hatched in orange and the five
regional clock gates as red squares (each drawn 4 um wide, far larger than the
cell). ``make placement-image`` draws it from the placed DEF, before the
clock tree, and this one comes from run ``route_c2``.

.. image:: floorplan_placement.png

- The corridor holds no cell, and the gates stand beside it at the foot, in
  the band and north of it.
- Each macro is clear of cells within its halo, and the 10 um channels of
  the ring pairs hold cells over most of their length.
- The band east of the write buffers and the west strip hold few cells.

Checks
------

``flow/check_floorplan.tcl`` holds the placed design to this plan: the 2:1
outline, a utilization between 45% and 56%, the macro pairs and their
orientation, the five regional gates beside the corridor, the corridor and
the halos free of logic cells, every pin on its
edge and every bus in bit order, ``clk_tl`` and ``clk_fab`` in the corridor,
the routing layers, and sixteen scan chains each within one clock domain and
covering every flop. It refuses ``tests/cases/bad_floorplan.def``.

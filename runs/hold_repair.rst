Hold repair at its causes
=========================

The routed layout at RTL freeze (run ``route_slew``) carried 13,277 hold
cells, 885 um2 of cell area. We counted them by the paths that they fix,
looked for the cause of each class and changed the flow where the cause
lies. Every count below comes from ``flow/hold_classes.tcl``::

  STAGE=hold_classes BUILD_DIR=build/X HOLD_DB=build/X/place/6_final.odb \
    HOLD_EXTRACT=1 HOLD_REPORT=cells.txt <placer> -exit tools/stage.tcl

It follows each cell named ``hold*`` forward through at most eight levels of
logic to the clocked pins and ports that it delays, and puts the cell in the
class of the tightest hold path among them. The database after the tree
repair is timed on placement estimates, the final one on extracted
parasitics, both at SS and FF with the sign-off aim.

Classes and causes
------------------

* Input ports. Inputs have a minimum delay of 0 ps from the mean clock
  arrival, and the budget names another register's clock pin as its
  reference. The timer gives such a path no common path credit, so the whole
  latency of about 250 ps at SS carries the 5% derates on both sides. Before
  repair the worst input was ``ctl_rx_data[142]`` at -44.1 ps at SS: 36 ps
  of derated clock difference (the port register itself is within 10 ps of
  the mean), 10 ps of uncertainty and 19 ps of hold against a 23 ps input
  buffer. These paths are bound at SS, and the cells that mend them leave
  30 ps or more of hold at FF. The port registers have only 10 to 20 ps of
  hold on their own launch side, so a useful skew on the port taps buys
  little.
* Scan links. The chains are stitched by location after the first global
  placement, before the tree exists. Neighbours on a chain were mostly
  under different leaves, often in regions that share no clock path below
  the pin, and a QN to SI link has no logic to cover the derated difference.
  Before repair 1,655 links missed hold, by 16.9 ns in all.
* Register to register. After the tree only 302 ends miss, by 1.3 ns in
  all. The cells come at global route and after it, in cones between
  regions such as the receive parser into reassembly (``beat_data`` to
  ``lk_data``) and host requests into the gearbox (``hp_data`` to
  ``stage_bytes``). There setup repair resizes about 9,000 cells, and the
  gated regions come out of routing later than the padded taps, which the
  balance on placement estimates does not foresee.
* Into macros. The fakeram models want 50 ps of hold, and the tree builder
  balances their clock pins with the registers that feed them. Before
  repair 1,079 macro inputs missed, by 42.0 ns in all, the worst by 57.6 ps
  at FF on ``u_wbuf1`` from the ``fab_s`` data registers.
* The hold margin of 5 ps is paid at both corners. The repair at global
  route reports that 958 of its 1,792 misses met hold and missed only the
  margin.

Fix
---

The chains are now ordered by clock leaf at the end of the tree stage
(``flow/hold_chains.tcl``). Each domain's flops are taken in the order of a
walk down its clock tree, the later child first at every branch, and cut
into chains of the same lengths as before. Consecutive flops then share a
leaf or a near ancestor. The links grew from 3.3 um to 4.0 um on average,
from 89 mm to 108 mm in all. The 28 repair buffers that were left driving
nothing are removed. Chain ends on synchronizer first stages are still
moved by ``flow/scan_ends.tcl``.

Results
-------

``route_slew`` is rebuilt as ``build/marias_brg`` from commit 503a15d, with
the same flow scripts; every stage inserted the same number of hold cells,
and the final layout has the same cell count and area. ``hold_1`` is the
chain order alone on the same placement, routed with the scripts of this
change. ``hold_9`` also gives each macro a clock branch of its own, 45 ps
ahead of its region (see below); its scripts are not in the flow.

Hold cells in the final layout, by class:

==============  ==========  ==========  ==========
Class           route_slew  hold_1      hold_9
==============  ==========  ==========  ==========
Input ports     2,817       3,256       2,797
Scan inputs     15          22          15
Scan links      4,783       365         288
Registers       3,217       4,206       5,209
Into macros     2,442       2,545       1,136
Output ports    2           1           4
Untraced        1           1           0
Total           13,277      10,396      9,449
==============  ==========  ==========  ==========

Hold cells by stage:

=================  ==========  ==========  ==========
Stage              route_slew  hold_1      hold_9
=================  ==========  ==========  ==========
Repair after tree  5,535       3,982       6,050
Global route       4,666       4,100       3,295
Routed repair      3,068       2,597       2,165
=================  ==========  ==========  ==========

On the RTL of the second freeze, with 15,600 more synthesized cells and the
chain order in the flow, the release layout carries 11,003 hold cells (run
``release_1_0``, same count by the same script):

==============  ==========  ============
Class           route_slew  release_1_0
==============  ==========  ============
Input ports     2,817       3,289
Scan inputs     15          20
Scan links      4,783       474
Registers       3,217       5,324
Into macros     2,442       1,873
Output ports    2           22
Untraced        1           1
Total           13,277      11,003
==============  ==========  ============

Which class a cell falls in moves from run to run, because the setup repair
before each hold repair resizes thousands of cells differently. The scan
class falls in every run with the new order, and the totals are what we
judge.

``hold_1`` with ``signoff run --only slack,electrical`` and the own checks:

==============================  ==============  ==============
Figure                          route_slew      hold_1
==============================  ==============  ==============
Setup, worst at SS              +105.7 ps       +129.6 ps
Hold, worst at FF               +12.1 ps        +11.6 ps
Hold, worst at SS               not recorded    +35.7 ps
Electrical                      pass            pass
Cells                           145,107         143,585
Cell area                       21,059.2 um2    21,040.9 um2
Hold cell area                  885.2 um2       701.9 um2
Utilization                     54.56%          54.52%
SLVT share                      5.95%           6.59%
Insertion clk_tl, clk_fab (SS)  280.9, 281.7    279.1, 282.2
Skew, clk_tl and clk_fab (SS)   26.2 ps         27.3 ps
Scan shift, 16 chains           pass            pass
==============================  ==============  ==============

The hold cells take 183 um2 less, but the total cell area falls by only
18 um2, because the setup repairs sized other cells up (SLVT rose from
5.95% to 6.59%). Utilization stays at 54.5%.

What failed
-----------

* Moving each macro's clock pin up its region tree (``hold_2``,
  ``hold_3``) put a long wire on a net that spans the region. Every sink
  below it came up to 38 ps later, and the repair after the tree took 6,458
  hold cells.
* Branches from the region's first tree buffer with the long wire inside
  the branch (``hold_7``). The macro inputs missed by 22.0 ns before repair
  instead of 41.7 ns, but the routed ``u_ring0`` clock came at 154.9 ps
  against an estimate of 218 ps, and the clk_tl and clk_fab sinks spread
  over 126.7 ps against the 80 ps limit.
* Branches with their cells beside the macros, the macros kept out of the
  tree builder (``hold_9``). It passes the clock targets (skew 61.1 ps), but
  the long wires on the regions' first nets raised the reassembly region,
  and with it the balance target, by about 20 ps (insertion 299.8 ps on
  clk_tl), which adds derate to every input path. It saves 947 cells on
  ``hold_1``. ``signoff run --only slack,electrical`` passes on it with
  +89.1 ps of setup and +10.9 ps of hold, against +129.6 ps and +11.6 ps on
  ``hold_1``. It is not in the flow: it spends 40 ps of setup, 20 ps of
  insertion and 34 ps of the skew limit for 10% of the hold cells.
* Delay cells in place of the input port buffers, chosen per port where
  setup kept 60 ps (``hold_4``). 776 buffers became delay cells, but the
  input misses are bound at SS, where even the largest cell fell short, and
  the input class did not shrink.

Not checked
-----------

* The whole sign-off was not run on ``hold_1``: only slack and electrical.
  Routing, DRC, LVS, power, IR and crossings are open for it. The chain
  order changes no function, and equivalence is proved before the tree.
* The hold margin was not lowered. A run at 2 ps was stopped before it was
  routed.
* The figures rest on the macros' typical-only timing views and are
  estimates on those paths.

Regional clock gates by the corridor
====================================

The stock tree showed the five regional gates where global placement had
left them, the receive gate north of the band and far from the ``ctl_rx``
valid register that opens it (see *Stock clock tree*). The plan puts each
gate at the corner of its region nearest the spine. A new stage now locks
the gates beside the corridor before the grid and placement, 2 um from its
edge: receive and transmit 5 um above the core's foot on the west and east
sides, reassembly at the band's centre on the west side, gearbox and
splitter 5 um above the band on the west and east sides. ``ctl_rx_valid``,
``sop``, ``eop`` and ``eop_dw`` moved to the corridor end of the ``ctl_rx``
pins, beside the receive gate.

The run used the scripts of commit 990c44e on the RTL of commit dbb2bf6,
from a clean checkout (``make ci-flow place-report``, 3.4 minutes).

===============================  ==================  ==================
Figure                           place_tags32        place_gates
===============================  ==================  ==================
``u_cg_rx`` (um)                 where placed        156.8, 7.0
``u_cg_reasm``                   where placed        156.8, 83.4
``u_cg_gearbox``                 where placed        156.8, 113.4
``u_cg_tx``                      where placed        171.9, 7.0
``u_cg_split``                   where placed        171.9, 113.4
clk_tl WNS (ps)                  +46.6               +72.9
clk_fab WNS (ps)                 +182.2              +269.5
clk_noc WNS (ps)                 +83.0               +120.0
Receive gate enable slack (ps)   \-                  +424.3
Utilization                      51.5%               51.9%
Equivalence, checker             proved, pass        proved, pass
===============================  ==================  ==================

The enables of the other gates meet by 376 to 612 ps, all with ideal
clocks. The slack gains are within the spread that placement shows from run
to run on one netlist (47 ps on clk_tl in *First placement*), so we claim
none for the gates. What the gates' places decide is the tree: each gated
region now hangs below a gate at the spine.

Report lines::

    u_split.free_lines[6]$_DFF_P_/D   928.7   855.8   72.9   from u_split.in_len[4], 27 cells
    u_cg_rx.u_icg/ENA                 888.4   464.2  424.3   clk_tl group

Stock tree on these places
--------------------------

The stock tree stage (``make cts cts-report``, scripts of commit f31111b on
the RTL of commit dbb2bf6) was run again on
this placement:

==============================  ==================  ==================
Figure                          Gates where placed  Gates by corridor
                                (cts_stock)         (cts_gates)
==============================  ==================  ==================
``u_cg_rx`` clock, late (ps)    119                 100
``u_cg_reasm``                  70                  64
``u_cg_tx``                     161                 110
``u_cg_split``                  129                 103
``u_cg_gearbox`` (clk_fab)      122                 88
clk_tl latency, builder (ps)    302 to 317          322 to 339
clk_tl latency, derated (ps)    273 to 333          292 to 356
clk_fab latency, derated (ps)   268 to 322          289 to 343
clk_tl WNS behind the tree      +42.9               +56.4
clk_fab WNS                     +235.7              +220.3
clk_noc WNS                     +100.3              +91.3
hold (SS), all                  +10.2               +10.2
==============================  ==================  ==================

Every gate's clock now comes within the plan's 150 ps. The latest clk_tl
sink reads 356 ps with the late derate, 6 ps over the plan's 350 ps, on a
stock tree and placement wires: the trunk has to win that back. The two runs
differ in RTL (64 and 32 tags), so only the gate arrivals compare closely.

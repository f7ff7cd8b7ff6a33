Stock clock tree
================

Before the trunk of the plan is built, the stock tree builder was run once
on the first placement (``make cts cts-report``, with the scripts of commit
6cde6ed on the placed database of commit 32fafca), to learn what 30,000 sinks
and five regional gates cost. The clock wires are estimated on M5, the skew is bounded
at 80 ps, the constraints are read again with ``clock_tree_built`` set so that
the port budgets count from the tree's mean arrival, and setup and hold are
repaired (hold to 10 ps at SS) before legalization. Wires are placement
estimates; nothing is routed.

Result
------

========  =====  ===========  ==============================
Clock     Sinks  Buffers      Latency at SS, min to max (ps)
========  =====  ===========  ==============================
clk_tl    23517  739          273 to 333 (the latest a ring macro)
clk_fab   5011   178          268 to 322
clk_noc   1154   57           241 to 295 (rise)
clk_apb   151    20           174 to 199
========  =====  ===========  ==============================

Across clk_tl and clk_fab the sinks spread from 268 to 333 ps, 65 ps, with
the early and late derates apart.

==================  ==============  ===========
Path group          WNS (ps)        Placement
==================  ==============  ===========
clk_tl              +42.9           +81.9
clk_fab             +235.7          +245.3
clk_noc             +100.3          +98.5
clk_apb             +3893.9         +3860.8
delay bounds        +174.6          +174.4
hold, all           +10.2           -8.5 (ideal)
==================  ==============  ===========

Hold took 1,677 buffers. Cells rose to 138,904 and utilization to 52.2%.

Regional gates, where the builder left them, with the late arrival of their
clock:

================  =====================  ==========  ==============
Gate              Place (um)             Clock (ps)  Enable slack
================  =====================  ==========  ==============
``u_cg_rx``       133.7, 113.7           119         +362
``u_cg_reasm``    147.6, 63.7            70          +514
``u_cg_tx``       286.3, 54.3            161         +403
``u_cg_split``    280.0, 113.4           129         +439
``u_cg_gearbox``  74.6, 134.2            122         +378
================  =====================  ==========  ==============

Reading
-------

- Insertion and skew of the stock tree are within the plan's 350 ps and
  80 ps at placement, with 17 to 85 ps to spare, and the transmit gate's
  clock comes 11 ps after the 150 ps that the plan allows.
- The gates stand where global placement put them, not at the corners of
  their regions by the corridor: the receive gate is north of the band, away
  from the ``ctl_rx`` valid register that opens it. The trunk stage must
  place them.
- Hold at the FF corner and the shift mode are not timed, and the tree is
  not the plan's trunk, so these figures only bound what the trunk has to
  reach.

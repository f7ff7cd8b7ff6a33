Release 1.1
===========

Release 1.1 is commit 1b6eb84. It was cloned into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran there
end to end as one command (run ``release_1_4``, started 19:52 UTC on
2026-12-24): synthesis, the flow to GDS, the own checks and the whole
sign-off with ``--release`` on eight cores. It took 11,895 s (3 h 18 min), of which the
sign-off took 9,813 s; its largest process peaked at 21.3 GB resident. CI
shared the machine for 17 minutes of its last part. The make target
ended with status 0, every own check passing.

The RTL is the fourth freeze (commit 3ab4f5e, *RTL freeze*) with spare
cells, on the outline of 364.176 x 181.980 um that the 69,000 um2 goal
allows (*Spare cells and the 50% outline*). The routed DEF and netlist are
identical to those of run ``route_spares`` (commit 7776b6f), so the views,
pictures, gate report and integration figures built from that run stand
for this one.

Sign-off
--------

The run's last lines (the notes between them left out)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 80 s
  PASS  placement    4 of 4 items passed, 112 s
  PASS  design       14 of 14 items passed, 117 s
  PASS  structure    7 of 7 items passed, 133 s
  PASS  bench        18 of 18 items passed, 173 s
  PASS  grid         7 of 7 items passed, 191 s
  PASS  coverage     6 of 6 items passed, 233 s
  PASS  equiv        6 of 6 items passed, 492 s
  PASS  crossings    7 of 7 items passed, 536 s
  PASS  lvs          7 of 7 items passed, 1215 s
  PASS  rtl          6 of 6 items passed, 1540 s
  PASS  electrical   13 of 13 items passed, 1819 s
  PASS  parasitics   3 of 3 items passed, 1827 s
  PASS  slack        36 of 36 items passed, 1846 s
  PASS  corners      11 of 11 items passed, 1848 s
  PASS  macros       11 of 11 items passed, 2089 s
  PASS  gatesim      24 of 24 items passed, 2211 s
  PASS  power        6 of 6 items passed, 2790 s
  PASS  ir           2 of 2 items passed, 3823 s
  PASS  drc          3 of 3 items passed, 3828 s
  PASS  mutants      2 of 2 items passed, 3997 s
  PASS  routing      5 of 5 items passed, 5192 s
  PASS  clocks       28 of 28 items passed, 9810 s
  PASS  constrained  19 of 19 items passed, 9810 s
  PASS  exceptions   3 of 3 items passed, 9810 s
  PASS  sdc          23 of 23 items passed, 9813 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS marias_brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================  ==========  ==========  ==========
Worst slack (ps)  SS          TT          FF
================  ==========  ==========  ==========
func setup        +112.5      +260.3      +311.8
func hold         +33.7       +21.8       +12.0
shift setup       +512.2      +676.7      +762.8
shift hold        +33.7       +21.8       +12.0
================  ==========  ==========  ==========

With ``--release`` nothing was open: ``signoff/pending`` is gone, and the
record check found all 31 main figures within 2% of ``runs/signoff.csv``,
written by run ``rec_spares`` on the identical layout and by the earlier
bench runs. Other figures: static IR drop 1.22% on VDD (7.66 mV) and 1.32%
on VSS (8.32 mV) against 3%; power on the workload at SS 107.95 mW, of which
2.31 mW leakage, 12.83 mW clock and 42.77 mW the six macros' stated power
(estimates, since the macros count only their stated power); 0 router
violations, 1,488 mm of wire; DRC on 141 of the die's 703 windows, as the
command draws them; coverage 100% of lines and 99.9% of branches; mutants
27 of 30 and 17 of 20 in control, the six survivors of ``runs/mutants.rst``;
gate-level simulation 24 of 24 on the synthesized and final netlists. The
timing audits took longer than in run ``release_1_3`` (9,810 s against
8,452 s), with CI on the machine beside them.

Own checks
----------

======================================  ===================================
Check                                   release_1_4
======================================  ===================================
Equivalence of the placed netlist       equivalent
Floorplan and scan checker              pass (placed utilization 47.3%)
Four-state check after reset            pass
Scan shift, 16 chains                   pass, 31,347 of 31,347 flops
Utilization                             pass, 49.71% (limits 49 to 50%)
SLVT share                              pass, 7.35%
Clock targets at SS and FF              pass (insertion 301.9, 303.8,
                                        254.8 ps; skew 29.3 and 21.3 ps;
                                        gates 33.2 to 104.4 ps)
Regional gate report                    written; the same figures as
                                        ``doc/clock_gates.rst``
======================================  ===================================

The utilization check's lines::

  UTILIZATION cells     161522 instances    23968.2 um2
  UTILIZATION taps        8473 instances      247.1 um2
  UTILIZATION macros         6 instances     8730.1 um2
  UTILIZATION core 364.18 x 181.98 um, 66272.7 um2
  UTILIZATION figure 49.71 % (limits 49.0 to 50.0 %)
  CHECK RESULT pass

CI
--

``.ci/run`` in a clean clone of commit 9b60a19 (the release commit with
records and notes added, the same scripts, RTL and testbench) passed 15 of
15 steps in 1,021 s (run ``ci_rel4``), while the release run's timing audits
shared the machine.

Worst paths
-----------

``make worst-paths SIGNOFF_RUN_DIR=...`` re-timed the five worst setup paths
at SS and hold paths at FF of each path group from the release run's timing
reports, in 291 s. Its output is committed as ``runs/release_1_4_paths.rst``,
generated by ``flow/worst_paths.tcl`` and ``flow/worst_paths.py``, with the
clone's folder names shortened to ``build/``. Every slack agrees with the
sign-off report within 0.05 ps. The tables are the same as those of run
``rec_spares`` on the identical layout.

Setup at SS, the worst path of each group:

==========  =========================================================  =======  ======  ====  =====
Group       Path                                                       Slack    Cells   Wire  Clock
==========  =========================================================  =======  ======  ====  =====
clk_tl      ``u_reasm.now[0]`` to ``u_reasm.scan2_expired``            +112.5   835.4   3.2   -40.5
clk_fab     ``fab_m_tready`` to ``u_gearbox.stage_bytes[62]``          +219.0   632.3   20.8  -38.0
clk_noc     ``noc_e_in[226]`` to ``u_noc.west_stage1[226]``            +161.9   285.6   12.2  -27.2
clk_apb     ``apb_paddr[3]`` to ``u_apb.apb_prdata[19]``               +3470.5  1137.8  47.9  -19.7
path delay  ``u_apb.snapshot_index[2]`` to ``u_apb.snapshot_data[4]``  +512.2   442.7   3.8   0.0
==========  =========================================================  =======  ======  ====  =====

- clk_tl. The two worst paths are the reassembly time-out scan, from the
  free-running time ``u_reasm.now`` through the compare with an entry's
  deadline into ``scan2_expired`` and ``scan2_quar_over``: 835 ps of cells
  and 3 ps of wire, a logic-depth path. The next, ``close_excess`` to
  ``wq_hold`` (+142.6 ps, 769 ps of cells), is the same kind. Then come the
  ``ctl_tx_ready`` input paths into the skid buffer (+142.8 ps), which spend
  400 ps of the port budget outside and 324 ps of cells inside.
- clk_fab. ``fab_m_tready`` fans out to the gearbox's 512-bit staging
  registers (632 ps of cells behind 1,000 ps of budget outside).
- clk_noc. The NoC inputs reach their first stage across the band in 286 ps
  of cells and up to 48 ps of wire, behind 450 ps outside.
- Derate adds 37 to 60 ps to these paths, and clock reconvergence gives back
  40 ps on the time-out scan, whose launch and capture share their leaf.

Hold at FF, the worst path of each group is +12.0 ps on clk_tl
(``u_reasm.grant_excess`` to ``excess_sum``), +15.7 on clk_fab (a spare
flop's scan link into ``u_gearbox.pop_pending``), +13.8 on clk_noc and +16.4
on clk_apb, all flop to flop through about 30 ps of cells with the launch
and capture on one leaf, where the 10 ps uncertainty and the 6 to 8 ps hold
time take most of the margin. Four of the five clk_fab paths and one of
clk_tl start or end on a spare flop's scan link.

Clocks 10% faster
-----------------

At 900 ps for clk_tl and clk_noc and 1,800 ps for clk_fab, with the port
budgets kept at their share of the period, every path above loses 10% of
its edge and gains 10% of its port budget. On this layout the time-out scan
would then keep +12.5 ps, ``close_excess`` to ``wq_hold`` +42.6 ps, the
``ctl_tx_ready`` paths +82.8 ps, the NoC inputs +106.9 ps and
``fab_m_tready`` +119.0 ps at SS, and hold would not change. No endpoint of
the sign-off's list would fail, but the time-out scan would be left with
little margin. We would change it first: the deadline compare can be made a
cycle ahead against the next value of ``now``, which the scan already
knows, so that ``scan2_expired`` and ``scan2_quar_over`` load from a
register and not from the compare. ``close_excess`` to ``wq_hold`` would
follow. The clock figures (insertion 301.9 ps, skew 29.3 ps) do not depend
on the period.

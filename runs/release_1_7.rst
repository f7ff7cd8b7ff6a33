Release 1.3
===========

Release 1.3 is revision C (``runs/rev_c.rst``), laid out anew from its RTL.
It is commit 209bb8b. ``make signoff SIGNOFF_FLAGS=--release`` ran in the
project's folder as one command (run ``release_1_7``, started 20:59 UTC on
2026-12-25). Its layout stages found their inputs unchanged since run
``route_c2`` (the flow, constraints and RTL of commit 6d1fa3d, which commit
209bb8b keeps; only the testbench, documents and records changed between
them), so the run reused that layout, ran the own checks on it, and then
the whole sign-off with ``--release`` on eight cores, from 21:19 to
23:59 UTC (9,570 s). It was not run from a clean clone with an empty build folder, as
releases 1.1 and 1.2 were, so that the sign-off could end inside the
working day; the layout of ``route_c2`` was itself built from scratch into an
empty build folder of the same flow. CI and the hand-off views shared the
machine for part of it.

Sign-off
--------

The run's last lines (the notes between them left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 102 s
  PASS  placement    4 of 4 items passed, 141 s
  PASS  design       14 of 14 items passed, 143 s
  PASS  structure    7 of 7 items passed, 162 s
  PASS  grid         7 of 7 items passed, 231 s
  PASS  bench        18 of 18 items passed, 331 s
  PASS  coverage     6 of 6 items passed, 400 s
  PASS  equiv        6 of 6 items passed, 413 s
  PASS  crossings    7 of 7 items passed, 580 s
  PASS  lvs          7 of 7 items passed, 1404 s
  PASS  rtl          6 of 6 items passed, 1681 s
  PASS  macros       11 of 11 items passed, 1759 s
  PASS  parasitics   3 of 3 items passed, 2529 s
  PASS  electrical   13 of 13 items passed, 2529 s
  PASS  slack        36 of 36 items passed, 2541 s
  PASS  corners      11 of 11 items passed, 2544 s
  PASS  power        6 of 6 items passed, 2959 s
  PASS  gatesim      24 of 24 items passed, 3148 s
  PASS  ir           2 of 2 items passed, 3826 s
  PASS  drc          3 of 3 items passed, 4755 s
  PASS  mutants      2 of 2 items passed, 4892 s
  PASS  routing      5 of 5 items passed, 4960 s
  PASS  exceptions   3 of 3 items passed, 9562 s
  PASS  clocks       28 of 28 items passed, 9564 s
  PASS  constrained  19 of 19 items passed, 9564 s
  PASS  sdc          23 of 23 items passed, 9570 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS marias_brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The make target ended with status 0, every own check passing. The lock
check passed 2 of 2 items: the project's copy of the limits equals the lock.
With ``--release`` nothing was open: ``signoff/pending`` is absent, and the
record check found all 32 main figures within 2% of ``runs/signoff.csv``.
The timing audits ended last, at 9,570 s.

================  ==========  ==========  ==========
Worst slack (ps)  SS          TT          FF
================  ==========  ==========  ==========
func setup        +148.6      +263.5      +318.3
func hold         +36.9       +20.4       +12.1
shift setup       +458.3      +638.0      +737.1
shift hold        +36.9       +20.4       +12.1
================  ==========  ==========  ==========

The record check compared the main figures with ``runs/signoff.csv``, which
run ``rec_c`` wrote on the same layout and sources with ``--record``; the
timing audits' figures there are still those of release 1.1. Other figures:
static IR drop 1.09% (6.87 mV) on VDD and 1.09% (6.84 mV) on VSS against 3%;
power on the workload at SS 107.27 mW (estimates, since the macros count
only their stated power); 1,473.6 mm of wire; DRC on 141 of the die's 703
windows, as the command draws them, with 0 violations; coverage 100% of
lines and 99.80% of branches (a counter's saturation after a double event,
and posted data credits due beyond 16 in one cycle, are the two branches
never taken); mutants 27 of 30 and 17 of 20 in control (survivors 20, 22
and 28 of the whole draw, 94, 104 and 107 in control,
``runs/mutants.rst``); gate-level simulation 24 of 24 on the synthesized and
routed netlists; ctl_rx 99.72% of beats in the mix of DMA writes and
unaligned reads against 99.5%.

Own checks
----------

======================================  ===================================
Check                                   release_1_7
======================================  ===================================
Equivalence of the placed netlist       equivalent
with the RTL
Floorplan and scan checker              pass (placed utilization 47.5%)
Four-state check, each reset pin at     pass
its minimum length
Scan shift, 16 chains, routed netlist   pass, 31,533 of 31,533 flops
Utilization                             pass, 49.71% (limits 49 to 50%)
SLVT share                              pass, 6.27%
Clock targets at SS and FF              pass (insertion 287.4, 306.2,
                                        255.1 ps; skew 42.9 and 13.2 ps;
                                        gates 34.1 to 102.4 ps)
Regional gate report                    written; the same figures as
                                        ``doc/clock_gates.rst``
======================================  ===================================

CI
--

``.ci/run`` in a clean clone of commit 209bb8b passed 16 of 16 steps in
about 1,050 s (run ``ci_c``), beside this run's own checks. A later commit
takes the mask difference of release 1.2's ECO out of CI, which leaves 15
steps.

Worst paths
-----------

``make worst-paths`` re-timed the five worst setup paths at SS and hold
paths at FF of each path group from this run's timing reports. Its output is
committed as ``runs/release_1_7_paths.rst``, generated by
``flow/worst_paths.tcl`` and ``flow/worst_paths.py``, with the build
folder's path shortened to ``build/``. Every slack agrees with the sign-off
report within 0.05 ps.

==========  ==============================================================  ===========  ==========
Group       Worst path                                                      Setup at SS  Hold at FF
==========  ==============================================================  ===========  ==========
clk_tl      ``ctl_tx_ready`` to ``u_ctl_port.ctl_tx_data[177]``             +148.6
clk_tl      ``u_split.cc_cd[0]`` to ``u_split.ce_nodata``                                +12.1
clk_fab     ``u_rx_parser.u_post.hp_marked`` to ``u_gearbox.pkt_field[55]`` +222.7
clk_fab     ``spare_89_flop_1`` to ``spare_89_flop_0``                                   +15.9
clk_noc     ``noc_w_in[165]`` to ``u_noc.east_stage1[165]``                 +149.1
clk_noc     ``u_noc.east_stage2[84]`` to ``u_noc.east_stage2[23]``                       +14.2
clk_apb     ``apb_paddr[9]`` to ``u_apb.reg_req_id[11]``                    +3789.6
clk_apb     ``spare_7_flop_1`` to ``spare_7_flop_0``                                     +16.1
path delay  ``u_apb.snapshot_index[1]`` to ``u_apb.snapshot_data[11]``      +458.3
==========  ==============================================================  ===========  ==========

The new ``fab_s_tready`` logic reads ``fab_s_tuser`` within the port's
input budget: ``fab_s_tuser[16]`` to ``u_fab_port.fab_s_tready`` is the
second worst clk_fab setup path, at +224.3 ps.

Not run or open
---------------

* The run reused the layout of ``route_c2`` in the project's build folder
  instead of rebuilding it in a clean clone.
* The timing audits' figures in ``runs/signoff.csv`` were not renewed by a
  record run; this run's audits passed the record check against them.

Release 1.2
===========

Release 1.2 is revision B, made as a metal-only ECO of release 1.1
(``runs/eco_rev_b.rst``). It is commit d68230d. The commit was cloned into
an empty folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there end to end as one command
(run ``release_1_6``, started 06:58 UTC on 2026-12-25): revision A's
synthesis and flow to GDS, revision B's synthesis, the ECO stages and their
GDS, the own checks on the patched layout and revision B's sources, and the
whole sign-off with ``--release`` on eight cores. It took 12,733 s (3 h 32 min), of which
the sign-off took 10,048 s. CI and the worst-path reports shared the machine
for part of it. The make target ended with status 0, every own check passing.

The base flow rebuilt release 1.1's routed DEF byte for byte (the same
checksum as runs ``base_rev_a`` and ``release_1_4``), and the ECO stages
rebuilt the patched DEF of run ``eco_rev_b3`` byte for byte, so the views,
layout picture and gate report made from ``eco_rev_b3`` stand for this
release.

A first release run of commit d60e2a3 (run ``release_1_5``) was stopped
after 36 minutes: ``make signoff`` did not run the ECO's last stage, which
writes the patched netlist, and the scan shift check failed for want of it.
Commit d68230d adds that stage to the target and changes nothing else.

Sign-off
--------

The run's last lines (the notes between them and the lock line left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 100 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 146 s
  PASS  structure    7 of 7 items passed, 208 s
  PASS  bench        18 of 18 items passed, 261 s
  PASS  placement    4 of 4 items passed, 267 s
  PASS  grid         7 of 7 items passed, 300 s
  PASS  crossings    7 of 7 items passed, 636 s
  PASS  coverage     6 of 6 items passed, 640 s
  PASS  equiv        6 of 6 items passed, 882 s
  PASS  frozen       20 of 20 items passed, 1084 s
  PASS  rtl          6 of 6 items passed, 1619 s
  PASS  lvs          7 of 7 items passed, 1660 s
  PASS  gatesim      24 of 24 items passed, 1923 s
  PASS  parasitics   3 of 3 items passed, 2066 s
  PASS  electrical   13 of 13 items passed, 2067 s
  PASS  slack        36 of 36 items passed, 2080 s
  PASS  corners      11 of 11 items passed, 2081 s
  PASS  macros       11 of 11 items passed, 2186 s
  PASS  power        6 of 6 items passed, 2520 s
  PASS  ir           2 of 2 items passed, 3042 s
  PASS  drc          3 of 3 items passed, 3678 s
  PASS  mutants      2 of 2 items passed, 3768 s
  PASS  exceptions   3 of 3 items passed, 8642 s
  PASS  clocks       28 of 28 items passed, 8643 s
  PASS  constrained  19 of 19 items passed, 8643 s
  PASS  sdc          23 of 23 items passed, 8646 s
  PASS  routing      5 of 5 items passed, 10048 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS marias_brg: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check was not applicable in this run: it found no lock beside the
clone's folder, which stood outside the project's folder. The same commit's lock check,
run on its own from the project's folder, passed 2 of 2 items (run
``lock_1_6``): the project's copy of the limits equals the lock.

================  ==========  ==========  ==========
Worst slack (ps)  SS          TT          FF
================  ==========  ==========  ==========
func setup        +112.5      +260.3      +311.8
func hold         +33.7       +21.8       +12.0
shift setup       +512.3      +676.6      +762.8
shift hold        +33.7       +21.8       +12.0
================  ==========  ==========  ==========

With ``--release`` nothing was open: ``signoff/pending`` is absent, and the
record check found all 31 main figures within 2% of ``runs/signoff.csv``,
written by runs ``rec_rev_b`` and ``fn_rev_b`` on the identical layout and
revision B's sources. Other figures: static IR drop 1.22% on VDD and 1.32% on
VSS against 3%; power on the workload at SS 107.96 mW (estimates, since the
macros count only their stated power); 0 router violations, 1,489 mm of
wire; DRC on 141 of the die's 703 windows, as the command draws them, with 0
violations; coverage 100% of lines and 99.9% of branches; mutants 26 of 30 and 17 of 20 in
control (survivors 13, 20, 22 and 27 of the whole draw, 94, 104 and 107 in
control); gate-level simulation 24 of 24 on the synthesized and patched
netlists with the mended reset model; unaligned transfers 99.67% of ctl_rx
beats against 99.5%. The routing check ended last, at 10,048 s, after the
timing audits (8,646 s).

Frozen check and masks
----------------------

The frozen check compared the patched layout with the base's routed DEF
and passed 20 of 20 items: cells added 1 and removed 1 (the spare flop
``spare_0_flop_0`` renamed ``u_apb.refused$_DFFE_PP_``, excepted with its
reason), resized 0, moved 0, nets rerouted 49. Ports, placement, base
layers, pins, pin order, outline and clock tree are held, and so is every
mask above M4.

``make mask-diff`` compared release 1.1's GDS with revision B's, both
streamed in this run. No base layer changed. These are the masks to make
again:

::

  MASK layer    kit name           class    polygons      area um2  texts
  MASK 21/0     V1 drawing         metal         175       0.05670      0
  MASK 20/0     M2 drawing         metal         277       1.07102      0
  MASK 25/0     V2 drawing         metal         394       0.12766      0
  MASK 30/0     M3 drawing         metal         490       7.80755      0
  MASK 35/0     V3 drawing         metal         671       0.28987      0
  MASK 40/0     M4 drawing         metal         322      25.11014      0
  MASKS changed: V1 M2 V2 M3 V3 M4

Own checks
----------

======================================  ===================================
Check                                   release_1_6
======================================  ===================================
Equivalence of revision A's placed      equivalent
netlist with its RTL
Floorplan and scan checker              pass (placed utilization 47.3%)
Four-state check of revision B's RTL    pass
Scan shift, 16 chains, patched netlist  pass, 31,347 of 31,347 flops
Utilization                             pass, 49.71% (limits 49 to 50%)
SLVT share                              pass, 7.35%
Clock targets at SS and FF              pass (insertion 301.9, 303.8,
                                        254.8 ps; skew 29.3 and 21.3 ps;
                                        gates 33.2 to 104.4 ps)
Regional gate report                    written; the same figures as
                                        ``doc/clock_gates.rst``
Mask compare                            pass; V1, M2, V2, M3, V3, M4
======================================  ===================================

CI
--

``.ci/run`` in a clean clone of commit 9ba3305 (the release commit with the
mutant 13 case and records added) passed 17
of 17 steps in 912 s (run ``ci_main9``), while this run's sign-off shared the
machine.

Worst paths and the new paths
-----------------------------

``make worst-paths CHECKS_DIR=build/rev_b/checks`` re-timed the five worst
setup paths at SS and hold paths at FF of each path group from this run's
timing reports, in the clone, beside the end of the sign-off. Its output is
committed as ``runs/release_1_6_paths.rst``, generated by
``flow/worst_paths.tcl`` and ``flow/worst_paths.py``, with the clone's folder
names shortened to ``build/``. Every slack agrees with the sign-off report
within 0.05 ps.

==========  =========================================================  ===============  ===============
Group       Worst path                                                 Setup at SS      Hold at FF
==========  =========================================================  ===============  ===============
clk_tl      ``u_reasm.now[0]`` to ``u_reasm.scan2_expired``            +112.5
clk_tl      ``u_reasm.grant_excess[0][2]`` to ``excess_sum[0][0]``                      +12.0
clk_fab     ``fab_m_tready`` to ``u_gearbox.stage_bytes[62]``          +219.0
clk_fab     ``spare_67_flop_0`` to ``u_gearbox.pop_pending[1]``                         +15.7
clk_noc     ``noc_e_in[226]`` to ``u_noc.west_stage1[226]``            +161.9
clk_noc     ``u_noc.east_stage2[9]`` to ``u_noc.east_stage2[46]``                       +13.8
clk_apb     ``apb_paddr[3]`` to ``u_apb.apb_prdata[19]``               +3462.8
clk_apb     ``u_apb.hold_timeout[12]`` to ``u_apb.hold_timeout[10]``                    +18.9
path delay  ``u_apb.snapshot_index[2]`` to ``u_apb.snapshot_data[4]``  +512.3
==========  =========================================================  ===============  ===============

Each worst path is that of release 1.1 with two exceptions in clk_apb. The
setup path is the same, with 7.7 ps less slack after the ECO's connections
(+3462.8 against +3470.5 ps). Release 1.1's worst hold path, +16.4 ps on the
scan link from ``spare_0_flop_0`` to ``spare_0_flop_1``, now starts at the
renamed flop over its rerouted output and has +19.8 ps, and the worst is
+18.9 ps inside ``u_apb``. The path delay group moved
by 0.1 ps (+512.3 against +512.2).

``make eco-paths CHECKS_DIR=build/rev_b/checks`` timed the worst path
through each of the 49 nets that the ECO routed, on this run's database,
parasitics and constraints. 37 of the 49 lie on a timed path at each
corner. The worst setup slack at SS is +607.1 ps (``apb_prdata[3]`` from
clk_tl under its 1 ns bound, nets ``_100651_`` and ``eco_read_bit3``), and
the worst hold slack at FF is +19.8 ps (the used spare flop's scan link,
``spare_0_flop_0_qn``), then +114.3 ps on the functional paths. These are
the figures of run ``eco_rev_b3`` on the identical layout.

Not run or open
---------------

* The lock check ran apart from the release run, as said above.
* Revision B's views were written from ``eco_rev_b3``'s identical layout
  (run ``views_rev_b``), not from this run's build folder.
* This commit's testbench predates the case that catches mutant 13
  (``runs/mutants.rst``), so the mutant check here counts it as a survivor.

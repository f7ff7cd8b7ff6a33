Release run of the fourth freeze
================================

``make signoff`` ran once, as one command, in a clean clone of commit
857c312 with an empty build folder (run ``release_1_3``, started 10:42 UTC
on 2026-12-24). It rebuilt the fourth freeze (RTL of commit 3ab4f5e) from
synthesis to GDS, ran the own checks on the routed layout and then the whole
sign-off on eight cores. It took 10,477 s (2 h 54 min), of which the
sign-off run took 8,456 s; its largest process peaked at 25.0 GB
resident. Nothing else ran on the machine. The make target
ended with status 2, because the own utilization check failed; that miss is
listed in ``signoff/pending``.

Sign-off
--------

The run's last lines (the notes between them left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 81 s
  PASS  placement    4 of 4 items passed, 101 s
  PASS  design       14 of 14 items passed, 108 s
  PASS  structure    7 of 7 items passed, 122 s
  PASS  grid         7 of 7 items passed, 161 s
  PASS  bench        18 of 18 items passed, 164 s
  PASS  coverage     6 of 6 items passed, 275 s
  PASS  equiv        6 of 6 items passed, 370 s
  PASS  crossings    7 of 7 items passed, 468 s
  PASS  lvs          7 of 7 items passed, 1207 s
  PASS  rtl          6 of 6 items passed, 1326 s
  PASS  parasitics   3 of 3 items passed, 1783 s
  PASS  electrical   13 of 13 items passed, 1784 s
  PASS  slack        36 of 36 items passed, 1792 s
  PASS  corners      11 of 11 items passed, 1792 s
  PASS  macros       11 of 11 items passed, 2028 s
  PASS  gatesim      24 of 24 items passed, 2501 s
  PASS  power        6 of 6 items passed, 2527 s
  PASS  ir           2 of 2 items passed, 3346 s
  PASS  drc          3 of 3 items passed, 3614 s
  PASS  mutants      2 of 2 items passed, 3840 s
  PASS  routing      5 of 5 items passed, 4311 s
  PASS  exceptions   3 of 3 items passed, 8452 s
  PASS  constrained  19 of 19 items passed, 8453 s
  PASS  clocks       28 of 28 items passed, 8453 s
  PASS  sdc          23 of 23 items passed, 8456 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS marias_brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================  ==========  ==========  ==========
Worst slack (ps)  SS          TT          FF
================  ==========  ==========  ==========
func setup        +143.3      +253.5      +308.6
func hold         +31.9       +19.3       +12.0
shift setup       +529.6      +680.8      +763.0
shift hold        +31.9       +19.3       +12.0
================  ==========  ==========  ==========

Other figures of the run: static IR drop 1.05% on VDD (6.59 mV, at the
write buffer macro ``u_tx_asm.u_wbuf1``) and 1.03% on VSS against 3%, with
the sources on the 16 M9 pin shapes of each rail; power on the workload at
SS 107.59 mW, of which 2.16 mW leakage, 13.29 mW clock and 42.78 mW the six
macros' stated power (estimates, since the macros count only their stated
power); 0 router violations, 1,478 mm of wire; DRC on 130 of the die's 648
windows, as the command draws them; coverage 100% of 2,500 lines and 99.9%
of branches; mutants 26 of 30 and 16 of 20 in control, with the same eight
survivors as run ``bench_rtl4``; gate-level simulation 24 of 24 runs on the
synthesized and final netlists with the testbench of this commit, the
``rst_fab_n`` case for a waiting read included.

The record check compared the run's 31 main figures with
``runs/signoff.csv``, written by the ``--only`` runs on the layout of run
``route_rtl4`` (commit 44d271d, the same RTL and flow) and by the bench run
of commit dc7a87e, and found all within 2%. Slack, power, wire length, cell
area and the cell count agree to the digits recorded there, so the flow
repeated its layout.

Own checks
----------

======================================  ===================================
Check                                   release_1_3
======================================  ===================================
Equivalence of the placed netlist       equivalent
Floorplan and scan checker              pass (placed utilization 52.1%)
Four-state check after reset            pass
Scan shift, 16 chains                   pass, 31,093 of 31,093 flops
Utilization                             fail: 54.45% against 49 to 50%
SLVT share                              pass, 6.60%
Clock targets at SS and FF              pass (insertion 301.7, 293.8,
                                        265.1 ps; skew 33.5 and 10.1 ps;
                                        gates 47.7 to 97.4 ps)
Regional gate report                    written; the same figures as
                                        ``doc/clock_gates.rst``
======================================  ===================================

The utilization check's lines::

  UTILIZATION cells     159283 instances    23599.0 um2
  UTILIZATION taps        7754 instances      226.1 um2
  UTILIZATION macros         6 instances     8730.1 um2
  UTILIZATION core 346.03 x 172.80 um, 59794.3 um2
  UTILIZATION figure 54.45 % (limits 49.0 to 50.0 %)
  CHECK RESULT fail (utilization 54.45 % above 50.0 %)

CI
--

``.ci/run`` in a clean clone of commit 9fd4e73 (the release commit with
records added), alone on the machine, passed 14 of 14 steps in 776 s
(run ``ci_rel3``), with the clock target check on the placed layout now
beside the early sign-off.

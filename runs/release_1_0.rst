Release 1.0: make signoff from a clean checkout
================================================

Release 1.0 is commit 1126522. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` ran there end to end as one command
(run ``release_1_0``): synthesis, the flow to GDS, the own checks and the
whole sign-off with ``-j 4``. It took 8,096 s (2 h 15 min) and ended with exit status
2, because sign-off failed and the own utilization check failed. ``make views`` ran in the same checkout after the layout was built
and wrote every hand-off view in 139 s. The layout is the one that run
``route_rtl2`` built from commit e398238 (the DEF and the netlist are
identical), so that run's clock figures stand for it.

The RTL is that of the second freeze (*RTL freeze*): NUM_TAGS 36, host writes
at full rate, second review cases S3 and S4 fixed, 130,185 synthesized cells
and 31,052 flops, in a core of 346.032 x 172.800 um.

Sign-off
--------

======================================  ==================================
Check                                   release_1_0
======================================  ==================================
design, size, structure                 pass
equiv, rtl (proof of the final netlist) pass
crossings                               pass (7 of 7)
placement, macros, grid, routing        pass
drc, lvs                                pass
parasitics, corners, slack              pass (36 of 36)
electrical                              pass (13 of 13)
power, ir                               pass
goals (outline, die area, bench rates)  pass (12 of 12)
clocks, sdc, constrained, exceptions    error: the timing audit session
                                        had not finished after 60 minutes
record                                  fail: the recorded figures are
                                        those of ``signoff_final``
bench, coverage, mutants, gatesim       open: the unaligned run
lock                                    not compared in the clean
                                        checkout
======================================  ==================================

The verdict was SIGNOFF FAIL: 19 checks passed, clocks, sdc, constrained, exceptions and
record failed, and bench, coverage, mutants and gatesim stayed open under
their pending rows.

================  ==========  ==========  ==========
Worst slack (ps)  SS          TT          FF
================  ==========  ==========  ==========
func setup        +132.2      +257.1      +320.9
func hold         +30.4       +19.6       +12.2
shift setup       +464.1      +647.1      +745.8
shift hold        +30.4       +19.6       +12.2
================  ==========  ==========  ==========

The slack figures per corner are those of run ``route_rtl2`` on the same
layout (``signoff run --only slack,electrical``); the release run gave the
same worst setup (+132.2 ps) and hold (+12.2 ps). Static IR drop was 1.02% on
VDD and 0.97% on VSS against 3%, and power on the workload at SS 106.73 mW,
both estimates because the macros count only their stated power. DRC ran on
130 of the die's 648 windows, as the command samples them.

The four failed timing checks come from one session, the audit of func at
SS, which the command stops after 60 minutes. The same audits finished in
about 50 minutes on the 145,000-cell layout of ``signoff_final``; this
layout has about 168,000 instances, and the machine also ran a CI pass
beside it. The configuration now gives every tool three times as long
(``patience = 3``), and the next whole run must show those four checks. The
record check compares with figures that the whole run at the first freeze
wrote (``--record``); a whole run with ``--record`` on this layout is the
next step, with the four new bench figures of the host write run.

Own checks
----------

======================================  ===================================
Check                                   release_1_0
======================================  ===================================
Equivalence of the placed netlist       equivalent
Floorplan and scan checker              pass (placed utilization 52.1%)
Four-state check after reset            pass
Scan shift, 16 chains                   pass, 31,052 of 31,052 flops
Utilization                             fail: 54.37% against 49 to 50%
SLVT share                              pass, 6.28%
Clock targets at SS and FF              pass (insertion 292.4, 284.7,
                                        251.1 ps; skew 29.6 and 8.4 ps;
                                        gates 33.9 to 90.5 ps)
Regional gate report                    written, ``doc/clock_gates.rst``
======================================  ===================================

What failed or was not checked
------------------------------

* The bench's unaligned run misses its rate at 97.54% of clk_tl cycles on
  ``ctl_rx``, and holds coverage, mutants and that run's netlist simulations
  open. Its cause and the attempts at it are in *Tag count* and the
  specification's ring budget.
* Utilization is 54.37%: the outline goal caps the die, and the routed
  layout of the frozen netlist would need about 65,600 um2 of core at 50%.
* The lock check found no locked copy beside the clean checkout and did
  not compare the limits there; in the working copy it passes.
* The timing audit (clocks, sdc, constrained, exceptions) did not finish
  within the time-out, so those four checks have no result on this layout.
* The mutant figure of 26 of 30 comes from a scratch configuration without
  the unaligned run, on the testbench of commit b23989f, which came after the
  release commit.
* The views were read back only in part (the func SDC and the LEF); the LVS
  netlist and the LEF were not compared with the GDS.

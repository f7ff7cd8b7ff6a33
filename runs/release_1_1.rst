Release run of the third freeze
===============================

Commit 395378e was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran there end to end as one
command (run ``release_1_1``): synthesis, the flow to GDS, the own checks and
the whole sign-off with ``-j 4``, which wrote its figures to
``runs/signoff.csv``. It took 12,541 s (3 h 29 min), with a second sign-off of the port buffer fix sharing the machine for its last hour and ended with exit status 2, because sign-off failed on one electrical item and the own utilization check failed.
The routed DEF is identical to that of run ``route_rtl3``, which built the
same commit's RTL in a working copy.

The RTL is that of the third freeze (*RTL freeze*): the second freeze with
the overlapping reset rule of review case T4, 130,174 synthesized cells and
31,058 flops, in the unchanged core of 346.032 x 172.800 um.

Sign-off
--------

======================================  ==================================
Check                                   release_1_1
======================================  ==================================
lock                                    pass (locked limits compared)
design, size, structure                 pass
equiv, rtl (proof of the final netlist) pass
crossings                               pass (7 of 7)
placement, macros, grid, routing        pass
drc, lvs                                pass
parasitics, corners, slack              pass (36 of 36)
electrical                              fail: ``noc_e_in[13]`` meets an
                                        AND gate with no buffer between
power, ir                               pass
goals                                   pass (12 of 12)
clocks, sdc, constrained, exceptions    pass (28, 23, 19 and 3 items); the audit session took about 2 h
record                                  not applicable: the run wrote its figures
bench, coverage, mutants, gatesim       open: the unaligned run
======================================  ==================================

The verdict was SIGNOFF FAIL: 23 checks passed, electrical failed on one
item, and bench, coverage, mutants and gatesim stayed open under their
pending rows. The four timing audits that ran out of time in
``release_1_0`` all passed with ``patience = 3``.

================  ==========  ==========  ==========
Worst slack (ps)  SS          TT          FF
================  ==========  ==========  ==========
func setup        +103.3      +236.9      +305.5
func hold         +38.1       +22.3       +13.4
shift setup       +505.0      +668.2      +756.6
shift hold        +38.1       +22.3       +13.4
================  ==========  ==========  ==========

Power on the workload at SS was 107.42 mW, of which 2.27 mW leakage and
42.39 mW the six macros' stated power. Static IR drop was 1.22% on VDD and
1.16% on VSS against 3%. Both are estimates, because the macros count only
their stated power.

The port buffer
---------------

Setup repair after placement took out 2,868 buffers in run ``route_rtl3``,
and among them the port buffer of ``noc_e_in[13]``, so that the pin drove an
AND gate 100 um inside the east edge. The release run before it had kept
every port buffer, so the miss depends on the repair's choices rather than
on the RTL. The flow now has a stage on the routed database,
``flow/port_buffers.tcl``, that finds every switching port without a
buffer or inverter next to it and puts a buffer beside its pin, routes the
changed nets again and extracts the result. On the layout of this run it
found exactly the port that sign-off named (``PORTS 1 without a buffer:
noc_e_in[13]``), placed one buffer at 347.19, 66.70 um, routed two nets with
no violation, and took about a minute. Run ``ports_1`` is that stage on the ``route_rtl3`` database, at commit
cbc92f5. Sign-off of its layout with ``--only`` (not a whole run) passed
electrical (13 of 13, the port buffer item included), slack (36 of 36),
parasitics, corners, macros and rtl; its routing check was stopped by the
machine running out of memory beside the release run, and passed when run
again alone (5 of 5). DRC, LVS, power, IR and the timing audits were not
run on the repaired layout.

Own checks
----------

======================================  ===================================
Check                                   release_1_1
======================================  ===================================
Equivalence of the placed netlist       equivalent
Floorplan and scan checker              pass
Four-state check after reset            pass
Scan shift, 16 chains                   pass, 31,058 of 31,058 flops
Utilization                             fail: 54.68% against 49 to 50%
SLVT share                              pass, 7.14%
Clock targets at SS and FF              pass (insertion 304.9, 313.1,
                                        270.2 ps; skew 37.0 and 8.8 ps;
                                        gates 46.7 to 106.8 ps)
Regional gate report                    written, ``doc/clock_gates.rst``
======================================  ===================================

The routed layout has 12,495 hold cells, against 11,003 in ``release_1_0``
with six flops fewer: the placement and repair take other turns, and the
count moves with them.

What failed or was not checked
------------------------------

* The bench's unaligned run misses its rate at 97.54% of clk_tl cycles on
  ``ctl_rx``, and holds coverage, mutants and that run's netlist simulations
  open (listed).
* Utilization is 54.68%, listed: the outline goal caps the die.
* Electrical failed on one port buffer, mended by the new stage (above).
* The run recorded its own figures (``--record``), so its record check
  compared the run with itself. The next whole run compares with them.
* The testbench committed after this commit differs in two statements that
  the sign-off's simulator build had weakened (*Design review*, T1), and it
  passes the same eleven runs (``signoff run --only lock,design,bench``).
* DRC ran on 130 of the die's 648 windows, as the command samples them.

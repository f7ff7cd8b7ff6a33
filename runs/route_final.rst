Layout at RTL freeze and its sign-off
=====================================

The frozen RTL (commit 6d84df6) went through the scripts of commit 1ec857a
to GDS in a clean build folder (run ``route_final``), and the whole sign-off
ran on that layout with ``-j 4 --record`` (run ``signoff_final``). The own
checks ran on the same DEF and netlist.

Between the first pass and this one, two more layouts and a whole run on
the second (``route_ports``, ``full_2`` in the run table) mended the faults of
the first run and found two more: the reset pin still reached the registers
through a consensus term of the synthesized select, and the tree builder had
reordered chain 15 so that it ended on two synchronizer first stages.

Sign-off
--------

======================================  ==============================
Check                                   signoff_final
======================================  ==============================
lock, design, size, structure           pass
equiv, rtl (proof of the final netlist) pass
crossings                               pass (7 of 7)
placement, macros, grid, routing        pass
drc, lvs                                pass
parasitics, corners, slack              pass (36 of 36)
clocks, sdc, constrained, exceptions    pass
power, ir                               pass
electrical                              fail: 25 pins at SS
bench, coverage, mutants, gatesim       open: the unaligned run
goals (outline)                         pass
======================================  ==============================

The verdict was SIGNOFF FAIL: 23 checks passed, electrical failed, and bench,
coverage, mutants and gatesim stayed open under their pending rows. Power on
the workload at SS was 99.76 mW.

================  ==========  ==========  ==========
Worst slack (ps)  SS          FF          TT
================  ==========  ==========  ==========
func setup        +101.0      +310.8      +241.4
func hold         +34.6       +11.7       +21.4
shift setup       +491.4      +746.2      +656.2
shift hold        +34.6       +11.7       +21.4
================  ==========  ==========  ==========

Static IR drop was 1.09% on VDD and 1.22% on VSS against 3%, fed over the
16 M9 pin shapes of each rail.

The electrical check found 25 pins of the ``scan_en`` buffer tree with a slew
of up to 0.351 ns against 0.32 ns at SS. That tree is constant under the
functional constraints, so the repairs saw no slew on it, while sign-off
judges it in both modes. Repair now lifts the case analysis of ``scan_en``
and ``scan_mode`` while it sizes their trees (commit c225aa8). On the layout
rebuilt so (run ``route_slew``), ``signoff run --only electrical,slack``
passed both checks, with a worst setup slack of +105.7 ps and a worst hold
slack of +12.1 ps.

Own checks
----------

=============================  ================  ================
Check                          route_final       route_slew
=============================  ================  ================
Utilization (target 50%)       54.61%, miss      54.56%, miss
SLVT share (at most 25%)       5.89%             5.95%
Scan shift, 16 chains          pass              pass
Floorplan and scan checker     pass              pass
Clock targets at SS            pass              pass
=============================  ================  ================

Clock targets on ``route_final`` at SS: insertion 279.8 ps (clk_tl),
298.8 ps (clk_fab) and 251.5 ps (clk_noc), skew 40.1 ps across clk_tl and
clk_fab and 12.3 ps within clk_noc, 48 to 89 ps at the regional gates. On
``route_slew``: 280.9, 281.7 and 234.9 ps, skew 26.2 and 10.0 ps, 48 to 94 ps
at the gates.

About 12,900 hold buffers went in, most on the input ports (0 ps minimum
delay from the mean clock arrival) and on scan paths at FF.

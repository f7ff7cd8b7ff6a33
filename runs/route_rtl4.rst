Fourth freeze: layout and sign-off
==================================

The fourth freeze's RTL (commit 3ab4f5e) was cloned at commit 44d271d into
an empty folder with an empty build folder and built to GDS there with
``make route gds`` (run ``route_rtl4``, 1,541 s with eight threads). The own
checks ran on that layout with ``make <check> RUN_NAME=route_rtl4``, and the
sign-off judged it in three runs with ``--only``, which together take in
every check of the configuration: the function checks (lock, design, bench,
coverage, mutants), the layout checks with ``--record`` (every other check
but the four timing audits), and the four timing audits (clocks, sdc,
constrained, exceptions) in a run of their own, so that their two hours ran
beside the rest. This is not the whole ``make signoff`` from a clean
checkout that the release needs, which has not been made on this layout.

The function checks ran again as run ``bench_rtl4`` on the final testbench
(commit e73a7da, with the cases for writes cut by an early tlast), in
another clean clone, and those figures stand in the README.

Own checks
----------

======================================  ===================================
Check                                   route_rtl4
======================================  ===================================
Equivalence of the placed netlist       equivalent
Floorplan and scan checker              pass
Four-state check after reset            pass
Scan shift, 16 chains                   pass, 31,093 of 31,093 flops
Utilization                             fail: 54.45% against 49 to 50%
SLVT share                              pass, 6.60%
Clock targets at SS and FF              pass (insertion 301.7, 293.8,
                                        265.1 ps; skew 33.5 and 10.1 ps;
                                        gates 47.7 to 97.4 ps)
Regional gate report                    written, ``doc/clock_gates.rst``
======================================  ===================================

The routed layout has 10,250 hold cells, against 12,495 in ``release_1_1``
with the same scripts: the placement and repair take other turns, and the
count moves with them. Synthesis gave 130,152 cells with 31,093 flops.

Sign-off
--------

======================================  ==================================
Check                                   route_rtl4 (``--only`` runs)
======================================  ==================================
lock, design, size, structure           pass
bench                                   pass (18 of 18; unaligned 99.77%)
coverage                                pass (100% lines, 99.9% branches)
mutants                                 pass (26 of 30, 15 of 20)
equiv, rtl                              pass
crossings                               pass (7 of 7)
placement, macros, grid, routing        pass
lvs                                     pass
parasitics, corners, slack              pass (36 of 36)
electrical                              pass (13 of 13)
power, ir                               pass
gatesim                                 pass (24 of 24)
drc                                     pass (3 of 3)
goals                                   outline goals pass (9 of 9); the
                                        three bench goals gave an error
                                        in the layout run, which ran no
                                        bench, and pass on the figures of
                                        the function run (100.00%,
                                        100.00%, 504 ns)
record                                  not applicable: the layout run
                                        wrote its figures (``--record``)
clocks, sdc, constrained, exceptions    pass (28, 23, 19 and 3 items),
                                        run of their own, 9,264 s
======================================  ==================================

================  ==========  ==========  ==========
Worst slack (ps)  SS          TT          FF
================  ==========  ==========  ==========
func setup        +143.3      +253.5      +308.6
func hold         +31.9       +19.3       +12.0
shift setup       +529.6      +680.8      +763.0
shift hold        +31.9       +19.3       +12.0
================  ==========  ==========  ==========

Static IR drop was 1.05% on VDD and 1.03% on VSS against 3%. Power on the workload at SS was 107.59 mW, of which 2.16 mW leakage and 42.78 mW the six macros' stated power. Both
are estimates, because the macros count only their stated power.

The stopped release run of the third freeze
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
7336a26 (run ``release_1_2``, the third freeze with the port buffer stage)
was stopped after 2 h 37 min, once the read queue had reached its bench
figure, to free the machine for the fourth freeze. By then the flow, the own
checks (all passing but utilization, 54.68%) and 17 sign-off checks had
finished: lock, size, placement, design, structure, equiv, grid, crossings,
lvs, parasitics, electrical (13 of 13, the port buffer of ``noc_e_in[13]``
in place), slack (36 of 36), corners, macros, power, rtl and ir passed, and
bench, coverage and mutants were open on the unaligned run. DRC, routing,
goals, gatesim and the timing audits had not finished, and the run gave no
verdict.

CI in a clean clone of commit dc7a87e (``.ci/run``, with the function checks
beside the flow steps and mutants drawn) passed 14 of 14 steps in 1,479 s
(24.7 min), beside the last sign-off runs, which is above the aim of about
20 minutes.

The whole ``make signoff`` of this layout followed as run ``release_1_3``
(``runs/release_1_3.rst``): SIGNOFF PASS, with the same slack, power, wire
length and cell area.

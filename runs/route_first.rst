First routed layout and first whole sign-off
=============================================

The first pass took the RTL of commit 3125c3b through the planned trunk of
commit 887ce41 and the route stages of commit a6aaa70 to GDS
(``make gds`` from an empty build folder, 11 minutes on 8 threads), and the
whole sign-off ran on it (``signoff run -j 2``, run ``full_1``).

Layout
------

=====================================  ==================================
Figure                                 route_first
=====================================  ==================================
Synthesized cells, flops               114,448, 27,405
Cells after repair (no fill or taps)   145,405
Hold buffers added (all stages)        about 16,400
Utilization (own check)                54.55%
SLVT share (own check)                 6.66%
Detailed route violations              0 (3 minutes)
Router's own estimate, setup / hold    +9.4 / +6.9 ps
=====================================  ==================================

Most of the hold buffers sit on the input ports, whose minimum delay of
0 ps counts from the mean clock arrival, and on scan paths at FF.

Clock targets
-------------

``make clock-targets`` on the routed DEF with extracted parasitics:
insertion 286.7 ps (clk_tl), 294.0 ps (clk_fab) and 237.0 ps (clk_noc) at
SS, skew 33.7 ps across clk_tl and clk_fab and 11.4 ps within clk_noc, and
48 to 87 ps at the regional gates. All pass.

Sign-off
--------

Setup and hold passed in both modes at every corner: the worst setup slack
was +101 ps (func, SS) and the worst hold slack +12.4 ps (func, FF). The
router's own figure for setup was 92 ps lower, since it adds sign-off's
crosstalk and stacking factors that this sign-off's tables do not show.

The run found five faults, each mended for the next layout:

- ``rtl`` could not elaborate the RTL: ``design.json`` did not name the three
  reassembly submodules (the bench had found them by search path).
- ``electrical``: 31 pins of the ``scan_en`` buffer tree had a slew of up to
  0.48 ns against 0.32 ns at SS. The tree is under case analysis, and repairs
  after placement left it alone. Every repair now takes the case-analysis
  nets too.
- ``electrical``: 286 ports met logic with no buffer. Every port now gets a
  buffer at placement.
- ``lvs``: 10 n-wells reached no tap. They were the trunk cells in the
  corridor, whose rows had no fill because the corridor blockage kept it out.
  The blockage is now removed before fill.
- ``crossings``: the reset pins reached 1,684 registers directly, because
  synthesis had folded the reset synchronizers' scan bypass into each
  register's reset logic, where case analysis on ``scan_mode`` no longer cuts
  it. The domain reset is now kept as one net. Three reset-state levels that
  cross to the APB side through two-flop synchronizers were also unlisted.

The bench's unaligned run fails on the final netlist as on the RTL, which
holds coverage and mutants open.

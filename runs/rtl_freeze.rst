RTL freeze
==========

The RTL is frozen at commit 6d84df6. From here on an RTL change needs a reason
from a report, a review or a failing test, and is recorded here with it.

The last changes before the freeze came from the first routed layouts and
their sign-off runs (see *First routed layout and first whole sign-off*):

- The event queues of the receive parser and of reassembly hold eight events
  (commit 3125c3b). The errors run's case of eight beats of two events each
  counted 15 of 16, where the interface allows a loss only after more than
  eight such beats.
- The reset synchronizer keeps its scan bypass as separate nets (commits
  a905885 and 6d84df6). Synthesis had folded the bypass into the reset logic
  of 1,684 registers, and then built the select with a consensus term, and in
  both forms the crossing check saw the reset pins reach the registers in
  functional mode.

Frozen netlist and outline
--------------------------

===============================  ==========================================
Figure                           Value (run ``route_final``)
===============================  ==========================================
Synthesized cells                114,554
Flops                            27,405 (all scan flops after the swap)
Clock gates, macros              5, 6
Standard cell area               16,540 um2, and 1,998 um2 of scan growth
Macro area                       8,730 um2
Core at 50% utilization          331.776 x 165.780 um (614 rows)
Die                              336.096 x 170.100 um
===============================  ==========================================

The sign-off configuration holds the four outline sizes as goals. Coverage
runs in CI from the freeze on, through the sign-off function checks. Its
figure stays open while the unaligned run fails (see the pending list).

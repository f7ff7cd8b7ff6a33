RTL freeze
==========

The RTL was first frozen at commit 6d84df6, and the freeze was reopened twice
for the changes listed under *Second freeze* and *Third freeze*. From here on an RTL change needs a reason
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

Second freeze
-------------

The freeze was reopened for these items only, each with the run or review
case that called for it (commits ba17791 and c348118, merged at e76d616):

- Tag range. Every NUM_TAGS from 32 to 96 must work, and 40 and 48 stopped on
  the reassembly assertion ``ring_order`` (96 hung): the read order queue's
  pointers wrapped at the next power of two. They now wrap at NUM_TAGS.
- Unaligned rate (``+test=unaligned``, 88.39% of clk_tl cycles on
  ``ctl_rx``). A cycle account showed the tag count as the limit at 32 tags
  and the ring lines from 36 up. NUM_TAGS is 36, the smallest count at which
  tags cost no rate, and reads that cover whole lines pass the write-queue
  pacing. The run reaches 97.54% in the sign-off bench and still misses
  99.5% (see *Tag count* and the pending list).
- Host writes at full rate. The queue passed one word every other clk_fab
  cycle (16 bytes per ns). It now shows two words, passes each word on as it
  completes and returns credits word by word, with 32 posted data credits.
- Second review case S3. A host write stream kept finished read data off
  ``fab_m``. The host queue is now marked at its tail when read data or a
  host read waits, and the marked writes go first.
- Second review case S4. A ``fab_s`` packet offered during ``rst_tl_n`` and
  not taken was executed after it. It is now dropped up to its ``tlast`` and
  counted.

The changed sections went to a design review before the RTL landed
(third round in *Design review*).

===============================  ==========================================
Figure                           Value (second freeze, run ``route_rtl2``)
===============================  ==========================================
Synthesized cells                130,185
Flops                            31,052 (all scan flops after the swap)
Clock gates, macros              5, 6
Standard cell area               18,724 um2, and 2,264 um2 of scan growth
Macro area                       8,730 um2
Core                             346.032 x 172.800 um (640 rows)
Die                              350.352 x 177.120 um (62,054 um2)
===============================  ==========================================

The core is the largest 2:1 core whose die stays within the outline goal of
62,300 um2. Sized for 50% at the routed size of run ``hold_1`` (1.135 times
the scan netlist), it would need about 65,600 um2 of core, so the routed
layout sits above the 50% target (see the pending list).

Third freeze
------------

The freeze was reopened for the two cases of the third review that had no
outcome built (commit 6f1f679, merged at d3ef7c1):

- Review case T4. With the clk_tl reset wholly inside a clk_fab reset, a
  ``fab_s`` packet offered after the clk_tl reset but while the clk_fab
  side was still in reset was executed, although it was offered during the
  clk_tl reset. Each clk_tl reset now leaves a notice that the clk_fab side
  acknowledges once out of its own reset, and such a packet is dropped
  after both resets. The directed case in ``+test=resets`` failed before
  the change and passes after it.
- Review case T2. The RTL already closed a host write cut by ``rst_tl_n``
  with a status 5 beat, and the new directed cases in ``+test=review``
  pass on the unchanged RTL. Only the interface text changed: the fabric
  holds a host write until its ``tlast`` beat and discards a packet closed
  with status 5.
- A host read held in the gearbox at ``rst_fab_n`` is answered with CA, as
  the RTL already did; the specification now says so, and a sweep of the
  reset over 13 clk_fab offsets in ``+test=resets`` finds every host read
  answered exactly once.

===============================  ==========================================
Figure                           Value (third freeze, run ``route_rtl3``)
===============================  ==========================================
Synthesized cells                130,174
Flops                            31,058 (all scan flops after the swap)
Clock gates, macros              5, 6
Standard cell area               18,736 um2, and 2,264 um2 of scan growth
Macro area                       8,730 um2
Core                             346.032 x 172.800 um (640 rows), unchanged
Die                              350.352 x 177.120 um (62,054 um2)
===============================  ==========================================

Fourth freeze
-------------

The freeze was reopened for the unaligned run, the one bench run that
missed its limit (97.54% of clk_tl cycles on ``ctl_rx`` against 99.5%,
commit 3ab4f5e):

- A cycle account of the run, in a copy of the testbench with a monitor,
  charged each idle ``ctl_rx`` cycle to what the splitter was doing one
  round trip earlier: 1.23% of the window to a read that had its lines but
  waited for a ``ctl_tx`` boundary, 0.46% to grant spacing and the
  controller model's queueing, 0.05% to missing lines and none to tags. The
  lines of a read were reserved at its grant and lay unused during that
  wait.
- Ring lines are now reserved when the MRd is placed in a ``ctl_tx`` beat.
  The granted MRd waits in a one-entry read queue in the transmit
  assembler, posted writes and completions pass it there, and a line
  counts as free from the cycle of its read. The time-out counts from the
  placement. Line life falls from 533.8 to 528.9 ns and idle lines from
  6.8 to 5.2, and the run reaches 99.77% (99.62% to 99.77% over simulator
  seeds 1 to 5) at 36 tags.
- Review case U2 of the review of the read queue (*Design review*): a
  completion for the read whose MRd still waits is unexpected, so that a
  read never ends before its lines are reserved.

The changed sections went to a design review before the change was merged
(*Design review*, review of the read queue). NUM_TAGS stays at 36: in the
working copy, 35 tags gave 97.98% and 32 gave 90.05% on the unaligned run,
and 36, 40 and 96 gave 99.77% (*Tag count* under ``runs/``).

===============================  ==========================================
Figure                           Value (fourth freeze, run ``route_rtl4``)
===============================  ==========================================
Synthesized cells                130,152
Flops                            31,093 (all scan flops after the swap)
Clock gates, macros              5, 6
Standard cell area               18,720 um2, and 2,267 um2 of scan growth
Macro area                       8,730 um2
Core                             346.032 x 172.800 um (640 rows), unchanged
Die                              350.352 x 177.120 um (62,054 um2)
===============================  ==========================================

After the freeze a probe of the testbench found that a DMA write whose
``tlast`` comes early sent the 256-byte pieces that had wholly arrived,
while the interface said such a write was dropped whole and the
specification that a write starts only once whole. The RTL has sent writes
piece by piece since the transmit changes before the first freeze, and the
documents had not followed; they now state the design's rule (the arrived
pieces are kept and sent, the rest dropped, nothing counted), and
``+test=errors`` checks it on 16 shapes of cut writes. The RTL did not
change. Writes cut by ``rst_fab_n`` are checked more loosely: the bench
accepts any run of leading arrived pieces, none included, because it
cannot tell which beats the reset lost at the port register.

Unaligned rate: cycle account and the read queue
================================================

The unaligned run (``+test=unaligned``) kept ``ctl_rx`` busy in 97.54% to
98.25% of clk_tl cycles against 99.5% after three attempts at the third
freeze's RTL. This record is the fourth attempt: a cycle account of the run,
and the variants that it led to, measured in a working copy on top of
commit 7336a26. The figures come from the testbench built with the
simulator from the project's files, with a monitor added to a scratch copy
of the testbench that is not kept; ``+test=unaligned`` at the default seed
unless a row says otherwise, and seeds 1 to 5 through the simulator's seed
plusarg. The change that was kept is commit 3ab4f5e.

Cycle account before the change
-------------------------------

Over the run's 10,000-cycle window ``ctl_rx`` was idle in 175 cycles
(1.75%, 98.25% busy at the default seed). Each idle cycle was charged to
what the splitter was doing about one round trip (503 cycles) earlier:

=========================================================  ======  =========
Cause                                                      Cycles  Window
=========================================================  ======  =========
A read was eligible and waited for a place on ``ctl_tx``   123     1.23%
Reads were being granted (spacing, controller queueing)    46      0.46%
Ring lines exhausted                                       5       0.05%
Write queue pacing                                         1       0.01%
Tags exhausted                                             0       0
=========================================================  ======  =========

Line life, mean over 4,668 lines, was 533.8 ns: 4.36 ns from the reservation
to the MRd on ``ctl_tx``, the 500 ns round trip, 7.79 ns in the controller
model's queue, 20.67 ns from the first completion to the line's read and
1 ns from the read to the free signal. Lines then lay idle for 14.56 ns on
average before being reserved again, 6.80 lines at a time: 3.16 while a read
with its lines free waited for ``ctl_tx``, 2.52 while the next read waited
for all eight of its lines, and 1.12 for the rest. The ring budget, 0.476 x
533.8 + 6.8 = 260.9 lines against 256, allows 98.1%.

Variants
--------

==================================================  =========  ==================
Variant                                             Default    Seeds 1 to 5
==================================================  =========  ==================
Third freeze (reservation at the grant)             98.25%     97.23% to 98.48%
B: the grant counts lines the read-out frees soon   98.31%     98.01% to 98.97%
A0: reservation at the placement of the MRd         99.54%     99.49% to 99.57%
A2: A0 with B while the head read's data streams    99.81%     99.70% to 99.95%
A4: A0 with a line free from the cycle of its read  99.77%     99.62% to 99.77%
==================================================  =========  ==================

A measurement-only variant that let a grant go through up to four lines
short (unsafe) reached 99.43% at 36 tags, which showed that the gain lies in
overlapping the wait for lines with the wait for a ``ctl_tx`` boundary.
A2 was the fastest, but it was not kept: ``ctl_rx_valid`` may drop in the
middle of a TLP (*Marias-BRG interface*, Controller interface), so a new
read's completion could follow the old one at once and race the read-out of
the lines that it reuses. A4 needs no assumption on the round trip: an MRd
placed in the cycle after a line's read leaves the port three cycles later,
long after the macro read of the old line. A4 was kept.

With A4 line life is 528.9 ns (3.0 ns to the MRd, 4.2 ns in the controller
model's queue), 5.2 lines are idle on average, and tag life is 545 ns.
In that working copy the workload run stayed at 100.00% on ``ctl_rx`` and
``ctl_tx`` with a shortest round trip of 504 ns at every seed, and the tag
count was swept (*Tag count* under ``runs/``).

The merged RTL adds the rule of review case U2 (*Design review*), and the
sign-off function checks of run ``bench_rtl4`` on it give 99.77% on
``ctl_rx`` and 99.98% on ``ctl_tx`` for the unaligned run.

Tag count
=========

The plan sets NUM_TAGS at 64 until the first synthesis has counted the cells,
and then anywhere from 32 to 96 to come nearest 50,000 instances.

Both settings were synthesized at the SS corner with the project's synthesis
script (LVT, RVT and SLVT offered, registers kept, only DFFHQN flops).

==========  ==========  ========  ==============  ==============================
NUM_TAGS    Cells       Flops     Area (um2)      Run
==========  ==========  ========  ==============  ==============================
64          124,221     29,827    18,007 (cells)  ``synth_first``, commit 0d549ba
32          105,981     25,800    24,050 (all)    ``synth_tags32``, RTL of 32fafca
                                                  with the splitter and transmit
                                                  changes then in progress
==========  ==========  ========  ==============  ==============================

The area figures differ in kind: the first is the standard cell area from the
cell LEFs, the second the synthesis estimate with the macros (8,730 um2).

We set NUM_TAGS to 32, the bound nearest 50,000. The count stays about twice
the plan's at the bound, and the function is kept whole. Flops decide the
size (a quarter of the cells): the port registers and skid buffers of the
1,200 signals of the two 512-bit fabric streams, the two 256-bit controller
streams and the 576 NoC wires, the host write buffer of the receive parser,
the per-macro write queues and the tag table. The plan's estimate of 9,500
um2 of standard cells left out most of these registers.

At 32 tags the ring and the tag table run out together for aligned 4 KB
transfers: each is cut into eight 512-byte reads of eight lines, and 256
lines hold exactly 32 of them. Reads shorter than 512 bytes, and the partial
first and last reads of an unaligned transfer, now run out of tags before
lines, so unaligned 4 KB transfers lose some rate (measured by the
``+test=unaligned`` run of the bench).

Tag range sweep
---------------

Every count from 32 to 96 now works. At 40 and 48 the read-out used to stop
on the reassembly assertion ``ring_order``: the read order queue has
``NUM_TAGS`` entries, but its pointers wrapped at the next power of two, so
the tail wrote entries that do not exist and the head then read a stale tag.
The pointers now wrap at ``NUM_TAGS``. At 40, 48 and 96 every bench run passed
except ``unaligned``, whose rate is below the limit at every count.

We synthesized each count with ``make synth BUILD_DIR=build/tags_N`` and
``RTL_FILES`` naming a copy of the package with ``NUM_TAGS`` set, so that the
tree itself kept its value. The RTL was the uncommitted working tree on top
of 7bbdf68, with the read path changes of this record and the host path
changes then in progress. The rates come from the testbench built with the
simulator from the same files and the same package copy, run with
``+test=workload`` and ``+test=unaligned`` (default seed). The unaligned run was
also repeated with five simulator seeds (``+verilator+seed+1`` to ``+5``).

==========  ========  ========  ===================  ===================  ==================
NUM_TAGS    Cells     Flops     Workload rx / tx %   Unaligned rx / tx %  Unaligned rx %,
                                                                          seeds 1 to 5
==========  ========  ========  ===================  ===================  ==================
32          118,458   28,593    100.00 / 100.00      89.19 / 99.94
34          not run   not run   not run              94.29 / 99.97        93.84 to 94.52
36          120,834   28,975    100.00 / 100.00      98.25 / 99.94        97.23 to 98.48
40          122,723   29,351    100.00 / 100.00      98.25 / 99.94        97.23 to 98.48
48          126,329   30,103    100.00 / 100.00      98.25 / 99.94        97.23 to 98.48
64          133,099   31,607    100.00 / 100.00      98.25 / 99.94        97.23 to 98.48
96          155,468   36,698    100.00 / 100.00      98.25 / 99.94
==========  ========  ========  ===================  ===================  ==================

The synthesis runs of 32 to 64 had ``RX_CR_PD`` at 16, and the one of 96 at 32.
The receive credit counter is a few flops wide either way.

From 36 tags on, every seed gives the same rate at every count, so the tags
no longer limit unaligned transfers and the ring does. An unaligned 4 KB
transfer is nine reads in 136.5 ns at full rate, and a tag lives about 537 ns,
so it needs about 36 tags. At 34 the run loses 4% to missing tags, and at 32
it loses 9%.

No count reaches 99.5% on ``ctl_rx`` for the unaligned run, so the rule that
picks the smallest count at which both runs reach it cannot be applied yet.
The smallest count at which the tags cost no rate is 36, for 2,376 cells
(2.0%) more than 32, and the package is set to 36. The ring shortfall stays
listed as a miss of the unaligned run.

The unaligned rate was 96.5% on average over the five seeds before the change
to the write queue pacing (whole-line reads are no longer held) and 97.8%
after it, at 64 tags. What is left is ring line life. The run's line life is
533 to 537 ns, and an unaligned transfer uses 0.476 lines a ns, so the ring
is full at about 538 ns with no line idle. Lines are idle for 6.8 on average
(a read waits until all its lines are free, and then for its place on
``ctl_tx`` behind a 256-byte write), and the controller model queues each
read's first completion for 8 to 12 ns behind others.

With the read queue (fourth freeze)
-----------------------------------

With ring lines reserved at the placement of the MRd, the unaligned run was
repeated at several counts in a working copy of the fourth freeze's RTL,
with the testbench of that time and the package value overridden at
compile time (default seed; not synthesized, so the cell counts of the
table above stand for the other counts):

==========  ====================
NUM_TAGS    Unaligned ``ctl_rx``
==========  ====================
32          90.05%
35          97.98%
36          99.77%
40          99.77%
96          99.77%
==========  ====================

Both the workload run (100.00% on ``ctl_rx`` and ``ctl_tx``) and the
unaligned run reach 99.5% from 36 tags on, and 36 is the smallest count
tried at which they do, so the package stays at 36. Synthesized at that
count the fourth freeze has 130,152 cells and 31,093 flops (run
``route_rtl4``).

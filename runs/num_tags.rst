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

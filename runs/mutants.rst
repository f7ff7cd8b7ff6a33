Surviving mutants of the fourth freeze
======================================

The sign-off's mutant check of run ``release_1_3`` drew 30 mutants over all
modules and 20 more in control logic from the fourth freeze's RTL, and the
testbench of commit 857c312 caught 26 of 30 and 16 of 20. Eight survived:
8, 20, 22 and 27 of the whole draw, 94, 100, 104 and 107 in control. The
sign-off's proof that a survivor changes no output was undecided for all
eight (its proof logs hold no verdict), so each was taken up by hand. The design and the draw were not changed.

Method
------

For each survivor we read the RTL around the change, and compared every
output port of the block with and without the mutant. The comparison (run
``ports_mut``) built the testbench of commit ea0bb99 in a scratch folder
against the sign-off's own mutated netlist of ``release_1_3``, which selects
one mutant by a plusarg, with a monitor that printed every output whenever
it changed: all ``ctl_`` and ``fab_`` outputs, ``scan_out`` and the APB
outputs at each clk_tl cycle, and the NoC outputs at each clk_noc cycle,
valid or not. All twelve runs were compared for each survivor, and every
run passed in each case.

==========  ==================================================================
Survivor    Runs in which any output differed (``ports_mut``)
==========  ==================================================================
8           none
20          none
22          errors, model, random, resets: ``fab_m_tdata`` only
27          none
94          none
100         none
104         none
107         errors, model, review: ``fab_m`` first, then everything after it
==========  ==================================================================

Survivors and answers
---------------------

**8**, ``rtl/brg_cpl_stream.sv:57``: ``stream_open`` stuck at 1 in
``main_new || stream_open`` (``main_active``). A beat in the update stage
with no completion in slot 0 and none running, that is a beat whose slot 1
starts a completion after a request or a dropped TLP in slot 0, is then
framed as if the last completion were still running. Its stale tag and
accept bit reach the ring writer check, which blocks the read-out of the
line that the last completion ended on for one cycle. When that completion
was the last of the read at the head, the read reaches ``fab_m`` one clk_fab
cycle late. That moves a stated latency: the read's first line must be read
at most four cycles after its last completion leaves the update stage
(*Marias-BRG specification*, Pipeline), and a dropped TLP or a completion
for another tag is not among the waits that the bound leaves out. Killed by
the new case below.

**20**, ``u_reasm.tag_discard``: bit 1 of a constant address inverted in a
table write. The sign-off's netlist shows that it is the reset's clear of
entry 28, which then clears entry 30 a second time and leaves entry 28 as
it was. Entry 28 is read only for the read at the head of the order queue,
and its tag was granted after the reset, and the grant writes the bit. No
output can change. Stays.

**22**, ``rtl/brg_cpl_reasm.sv:602``: ``head_nodata`` stuck at 0. A
zero-length read is read out as a read with data, one ring line with a
length of zero. The gearbox still sends one beat with ``tkeep`` zero,
``tlast`` and the same ``tuser``, at the same cycle in every run, and only
``fab_m_tdata`` of that beat differs (it carries the stale line). The
interface leaves lanes with ``tkeep`` zero undefined (*Marias-BRG
interface*, ``fab_m``), so there is nothing to test. Stays.

**27**, ``rtl/brg_rx_post_queue.sv:91``: bit 2 of the constant 11 inverted
in ``sum >= WORDS`` of ``tail_after_main``, so that the first of the two
wraps of the host write buffer's tail happens at 15. The only reader is
``tail_next``, which wraps again at 11, and every sum stays below 22, so
``tail_next`` is the same index modulo 11 either way. No output can change.
Stays.

**94**, ``rtl/brg_tx_asm.sv:797``: ``next_word_zero`` stuck at 0, so
``x_word_zero`` is always 0. The bit is used only with ``x_shared``, a
write piece whose first word was read for the previous piece. It is set only
when an MWr placed in slot 1 takes its first word in the next beat, which
needs the piece's address bits [1:0] to exceed its buffer offset. Only a
write's first piece can have such an address, and a first piece is never
shared, because later pieces start on 256-byte boundaries. No output can
change. Stays.

**100**, ``rtl/brg_cpl_stream.sv:130``: ``main_active && main_accept``
inverted (``ctl_main_accept``). The ring writer check then ignores an
accepted completion that is being written and blocks on one that is
dropped. The first is covered by the write queue check, since a beat that
writes a line always queues a word of it in the same cycle, so no line is
read early in any run. The second delays the read at the head when a
dropped completion of its tag (a second copy of its last completion, for
example) is in the writer on its first line, by one clk_fab cycle or two,
which moves the same stated latency as mutant 8. Killed by the new case
below.

**104**, ``rtl/brg_cpl_reasm.sv:681``: ``writer_hit && writer_line ==
next_line`` inverted in ``block_next``. ``block_next`` is used only in a
cycle that follows a read-out step. A read with data steps only in cycles
marked by the clk_fab phase, which never come two in a row, and after the
last step of a read the new head waits a cycle for its entry, so no read
with data can step in such a cycle. No output can change. Stays.

**107**, ``rtl/brg_rx_parser.sv:288``: ``rxc_start != 2'b00`` stuck at 1 in
``rxc_valid``. Reassembly then sees a beat in every cycle. Idle beats carry
no start, no data and no end, so no completion is checked, written or
counted differently, and the reassembly clock gate stays open (power only).
Because that region also runs the time-out scan, the scan's position at a
read's placement changes, and a timed-out read ends earlier or later: in
``ports_mut`` the first output that differs in each of the three runs is the
``fab_m`` packet of a timed-out read (status 3), moved by -2 ns in the
errors run, -26 ns in the model run and +14 ns in the review run, and every
later difference follows from it. The specification allows the time-out
anywhere in ``NUM_TAGS`` + 2 cycles of scan after the tick period in which
it falls due (*Marias-BRG specification*, Error handling), and a scan that
runs in every cycle stays inside that allowance. Stays.

New case
--------

The errors run (``+test=errors``) ends with a case of its own: a read whose
last completion is followed at once by a dropped completion, in three
shapes, each at round trips of 60 and 61 cycles so that the last completion
ends on either phase of clk_fab.

* nothing behind it (the reference),
* a second copy of the completion, with the read's tag, byte count and
  lower address, so that it points at the read's own line (mutant 100),
* a dropped message in slot 1 of the last completion's final beat, another
  in slot 0 of the next beat and, in its slot 1, the start of a completion
  for a tag beyond ``NUM_TAGS`` (mutant 8).

Each read must be taken on ``fab_m`` at most 15 bench cycles after the cycle
in which its last completion's last beat is on ``ctl_rx``. The bound is the
specification's: the port register, the parser, the lookup and the update
stage one cycle each, at most four cycles to the ring read, one to the
clk_fab capture and two clk_fab cycles to the pins, with ``fab_m_tready``
high (*Marias-BRG specification*, Pipeline). The counters are checked after
the case.

The case was run on the RTL and on hand-made RTL copies with each mutant's
change, through the sign-off's function checks in a scratch copy of the
working tree. The copy of mutant 8 also leaves out the two assertions of
``brg_cpl_stream``, because the sign-off reads the RTL without assertions
and the first of them stops nine runs on that copy. Cycles from the last
completion to ``fab_m``, round trip 60 and 61:

==============================================  ========  ==========  ===========
Case                                            RTL       Mutant 8    Mutant 100
==============================================  ========  ==========  ===========
Nothing behind                                  15, 14    15, 14      15, 14
Second copy of the completion                   15, 14    15, 14      17, 16
Message, then a slot-1 start                    14, 15    16, 15      14, 15
Verdict of the errors run                       pass      fail (1)    fail (2)
==============================================  ========  ==========  ===========

``ports_mut``, repeated with the new case before its bound was set, gave the
same cycles for mutants 8 and 100 on the sign-off's mutated netlist. The reference read's 15 cycles agree with
the ``cpl_to_fab_m_ns`` figure of the review run (15 ns).

Runs
----

================  ==========================================================  =========================
Run               What                                                        Result
================  ==========================================================  =========================
``ports_mut``     outputs of all twelve runs compared with and without each   see the first table
                  survivor, mutated netlist of ``release_1_3``, scratch
``bench_mut``     ``make bench`` (lock, design, bench, four cores), commit    pass, 12 of 12 runs, 11.0 s
                  4daa4c5                                                     of simulation, 67 s in all
``bench_mut8``    design and bench on the copy with mutant 8                  errors run fails
``bench_mut100``  design and bench on the copy with mutant 100                errors run fails
``mutants_mut``   the sign-off's mutant check, four cores, commit 4daa4c5     27 of 30, 17 of 20, 702 s
================  ==========================================================  =========================

``bench_mut`` printed the same figures as before the change (100.00% and
100.00%, 504 ns; unaligned 99.77% and 99.98%, 500 ns; host writes 100%;
``cpl_to_fab_m_ns`` 15, ``mrd_to_fab_m_ns`` 117).

``mutants_mut`` drew the same 50 mutants (the draw and its numbers are
unchanged) and ended ``PASS  mutants  2 of 2 items passed, 702 s``, with
these lines in its report::

  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Mutants 8 and 100 are now caught by the errors run. The proofs of the six
that survive (20, 22, 27, 94, 104 and 107) ended again without a verdict.

=================  ============  ============  ==================================
Run                Whole draw    Control       Survivors
=================  ============  ============  ==================================
``release_1_3``    26 of 30      16 of 20      8, 20, 22, 27, 94, 100, 104, 107
``mutants_mut``    27 of 30      17 of 20      20, 22, 27, 94, 104, 107
=================  ============  ============  ==================================

What is left
------------

Six survivors stay: four that change no output under any input (20, 27, 94,
104), one that changes only data lanes that the interface leaves undefined
(22) and one that moves the time-out inside the scan allowance that the
specification gives (107). The first four rest on reading of the RTL, not on
a proof, since the sign-off's proof did not finish. Mutants 20, 27, 94 and
104 also show logic that never decides an output: the reset's clear of
``tag_discard``, the first wrap in ``tail_after_main``, the
``x_word_zero`` path of shared write pieces and ``block_next``.

The bound of the new case has no slack: the reference read takes exactly
15 cycles on one clk_fab phase. It counts each stage that the specification
names as one cycle of its own, and reads the wait for a free gearbox slot,
``fab_m_tready`` and queued host writes as absent, which holds in this case
because the block is idle around it. A change of one cycle anywhere on that
path will fail it, and the bound then has to be derived again.

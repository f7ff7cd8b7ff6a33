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

Mutant 13 of revision B's draw
------------------------------

The sign-off's mutant check of revision B (run ``fn_rev_b``) caught 26 of
30 and 17 of 20. Its survivors 20, 22, 27, 94, 104 and 107 are the changes
answered above. Mutant 13 was new and had no case.

The fault
~~~~~~~~~

``rtl/brg_cpl_write_queue.sv:72``: bit 1 of ``entry_line[i]`` stuck at 0 in
the line search of the second ring macro's write queue
(``u_reasm.u_ring_ctrl.g_macro[1].u_queue.has_line``). The search tells the
read-out that a word of the line it is about to read still waits in a
queue, and the read-out holds the line until that word is written
(*Marias-BRG specification*, Ring). The mutated netlist shows that the
change sits on the read of entry 1 only: the netlist's ``entry_line[3'h1]``,
bit 1, is ANDed with the mutant's select. A word in entry 1 whose line has
bit 1 set is then searched as the line two below it.

* A line with bit 1 set is read while its word for bytes 16 to 31 is still
  queued in entry 1, so ``fab_m`` carries the bytes that the line held
  before.
* A line with bit 1 clear can wait for a word of the line two above it in
  entry 1. That only delays it.

As we read the ring control, a line's word waits in its queue at the
read-out only when words of later lines were queued ahead of it, that is,
when a younger read's completion reaches a macro before the oldest read's.
With completions in request order each read cycle follows the write cycle
that wrote its line's word, so the search never decides. The model run had the reverse-order case
(``pipe_word_behind_other_read`` of *Marias-BRG model checking*) on macro 0
only, and no run put such traffic on macros 1 to 3.

The case
~~~~~~~~

The model run (``+test=model``) now makes the reverse-order reads on each
macro in turn, with 4-byte reads at offsets 0, 16, 32 and 48 of their lines.
For each macro there are four rounds of two reads and sixteen rounds of four
reads, each answered two a beat in reverse order and followed by a 64-byte
filler read. Every read must go out on ``fab_m`` with its data.

A round and its filler take n + 1 ring lines and queue n + 1 words on the
macro, so the line and the queue entry of the oldest read move together.
Eight rounds of four reads put the oldest read's word in each of the eight
entries. Two 4-byte reads on another macro after the first eight rounds
move the lines by two against the entries, so every entry is searched for
a line with bit 1 set and for one with bit 1 clear, whatever line and entry
the case starts on. The bench cannot see the line numbers, and the cover
does not depend on them.

The run now ends at 72.3 us instead of 61.8 us (1.7 s on the RTL build of
the simulator).

Runs
~~~~

The hand-made copies are revision B's RTL in a scratch folder, never
committed, built outside the sign-off with its bench options:

* ``mut13``: bit 1 of entry 1 cleared in the search of macro 1's queue, as
  in the draw,
* ``mut_k_e``: bit 1 cleared in entry E (or in all eight) of macro K's
  queue, chosen by plusargs.

==========================  ==================  ===================================
RTL                         Bench               ``+test=model``
==========================  ==================  ===================================
revision B                  new                 pass, seeds 1, 2 and 3
``mut13``                   revision B before   pass (the survivor)
``mut13``                   new                 fail, seeds 1, 2 and 3
==========================  ==================  ===================================

The same fault on every queue, in copies that clear bit 1 in one entry or
in all eight entries of one macro's search:

==================================  ======================  ======================
Fault                               Revision B's bench      New bench
                                    before
==================================  ======================  ======================
macro 0, all entries                fail (4 reads)          fail (10 reads)
macro 1, 2 or 3, all entries        pass                    fail (10 reads each)
each entry of each macro, 32        not run                 fail, every copy
copies                                                      (1 or 2 reads each)
==================================  ======================  ======================

With the copy of mutant 13 the new bench fails on one read, the oldest of
the fifteenth round of four on macro 1, after the move of the lines: its
word waited in entry 1 and its line had bit 1 set. Its bytes 0 to 3 came
out with the line's old contents (``got d5, expected 64`` for byte 0).

A first form of the case, four rounds of each size on each macro without
the move of the lines, was caught by the sign-off's check as well (run
``sig_mut`` below), but by one read only (xfer 71, the same on the RTL copy
with seeds 1 to 3), which happened to have its word in entry 1 and a line
with bit 1 set. A change in the traffic before the
case would have moved it, so the rounds of four were doubled around the
move.

The sign-off on the worktree, with ``-j 4`` and each run in its own
``--out`` folder:

===============  ================================  ========================================
Run              What                              Result
===============  ================================  ========================================
``sig_bench``    lock, design, bench, first form   pass, bench 18 of 18, model run 65.0 us
                 (commit d4089b3)
``sig_mut``      lock, design, mutants, first      27 of 30 and 17 of 20, 743 s; 13 caught
                 form                              by ``test=model`` (xfer 71)
``sig_bench2``   lock, design, bench, commit       pass, bench 18 of 18 in 88 s, model run
                 dd30dba                           72.3 us
``sig_mut2``     lock, design, mutants, commit     27 of 30 and 17 of 20, 715 s; 13 caught
                 dd30dba                           by ``test=model`` (xfer 195)
===============  ================================  ========================================

``sig_mut2`` drew the same 50 mutants as ``fn_rev_b``, and ended with these
lines::

  PASS  mutants      2 of 2 items passed, 715 s
  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Its run of mutant 13 failed on the read and the bytes that the RTL copy
gave (``fab_m read xfer 195 offset 0 byte 0: got d5, expected 64``). The
bench figures did not move (``bench_rx_beat_pct=100``,
``bench_unaligned_rx_beat_pct=99.67``, ``bench_read_rtt_ns=504``,
``bench_cpl_to_fab_m_ns=15``). The six survivors are those of the first
part of this record.

=============  ============  ============  ======================================
Run            Whole draw    Control       Survivors
=============  ============  ============  ======================================
``fn_rev_b``   26 of 30      17 of 20      13, 20, 22, 27, 94, 104, 107
``sig_mut2``   27 of 30      17 of 20      20, 22, 27, 94, 104, 107
=============  ============  ============  ======================================

Commands
~~~~~~~~

::

  make rev-b-sources
  signoff run signoff/marias_brg.toml --only lock,design,bench -j 4 --out build/sig_bench2
  signoff run signoff/marias_brg.toml --only lock,design,mutants -j 4 --out build/sig_mut2
  bench +verilator+seed+N +test=model +period_ns=1 [+mut_macro=K +mut_entry=E]

The ``bench`` line is a scratch build of the patched bench with the
sign-off's bench options on each RTL copy, with seeds 1 to 3 for revision B
and ``mut13`` and seed 1 for the others. The ``+mut_`` plusargs exist only
in the selectable copy.

Not run
~~~~~~~

* Coverage and the gate-level runs were not run with the new case.
* The testbench of ``tb/`` (release 1.1) keeps the case on macro 0 only,
  and *Marias-BRG model checking* describes that form.
* The case covers bit 1 of the line in every entry of every queue. Other
  bits of the search are not covered entry by entry.

Revision C's draw
-----------------

The mutant check of revision C's RTL (run ``fn_c2``) caught 26 of 30 and 17
of 20. Its survivors 20, 22 and 28 of the whole draw and 94, 104 and 107 in
control are the changes answered above (28 is the first wrap in
``tail_after_main``, numbered 27 in the earlier draws). Mutant 4 was new:

``rtl/brg_fab_port.sv:209``: ``take_p`` stuck at 1 in the skid load, so a
beat taken into the skid register always counts as the start of a posted
write. The port then holds ``fab_s_tready`` low at a packet start while the
posted queue has one free entry and the skid holds a beat that starts no
write. The ``reset_fab`` run now offers a one-beat write for the last free
posted entry behind a short write and two beats that start no write (the two
beats of a two-beat write, a write and a read command, or a read command and
a completion for a free handle), and fails when ``fab_s_tready`` stays low at
that start for more than two clk_fab cycles, one for the port's full
registers after the short write and one for the room that reaches the port
an edge late. On the clean RTL it waits one cycle in each variant, on a
hand-made copy of the mutant three, and that copy fails ``reset_fab``.

=============  ============  ============  ======================================
Run            Whole draw    Control       Survivors
=============  ============  ============  ======================================
``fn_c2``      26 of 30      17 of 20      4, 20, 22, 28, 94, 104, 107
``mut4_c``     27 of 30      17 of 20      20, 22, 28, 94, 104, 107
=============  ============  ============  ======================================

The case depends on the stream being taken back to back; where it is not,
it fails with its own message rather than passing unchecked.

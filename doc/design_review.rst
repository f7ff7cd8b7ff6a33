Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each reviewer looked for
one kind of failure across the whole design (ordinary operation, limits with
errors and mode changes, and the budgets), worked concrete cases through the
plan step by step and recomputed its budgets. Only faults that could be shown
with a failing case were reported, and faults found by more than one reviewer
were merged. The plan was then fixed, and the specification carries the fixes.
A second review of the fixed plan, done the same way, added S1 to S5, and a
review of the sections changed after the RTL was written added T1 to T8. A
review of the read queue, which moved the reservation of ring lines from the
grant to the placement of the MRd, added U1 to U6, and a review of
revision B's configuration port added V1 to V5.

Tests are named as the testbench names its runs. The pipeline and message
models are the Murphi models described in *Marias-BRG model checking*.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Back-to-back 256-byte reads at address offset 4 or 8 touch five lines
       and 17 words each, five of them in macro 0. Each completion takes 8.5
       beats, so macro 0 gets 4.25 write cycles for five words and falls
       further behind with each read, with no way to hold off ``ctl_rx``.
       Five lines a read also cap ``ctl_rx`` near 85%.
     - High
     - Reads are cut at 512-byte address boundaries, so only the first and
       last read of a transfer are unaligned and no read touches more than
       eight lines. Each ring macro has its own write queue, and the splitter
       holds back a read while the words that outstanding reads can still
       deliver to one macro could overfill its queue. Full rate is claimed for
       4 KB transfers only. Small unaligned reads run slower and lose no data.
     - ``+test=review`` (256-byte reads at offsets 4 and 8, data checked).
       ``+test=workload`` and ``+test=unaligned`` (figures, aligned and
       unaligned 4 KB transfers).
   * - R2
     - 64 reads of 4 bytes at a 64-byte stride return as 64 one-slot
       completions, two a beat, all for word 0 of a line and so for macro 0.
       Only 16 can be written in 32 ns and the other 48 have nowhere to wait.
       A tag check that takes one header a cycle also falls 32 behind.
     - High
     - Per-macro write queues, pacing of short reads in the splitter against
       the queue depth, and a tag table that takes both slots of a beat in
       one cycle.
     - ``+test=review`` (``NUM_TAGS`` outstanding 4-byte and 16-byte reads
       answered back to back, two completions a beat). Pipeline model, and
       ``+test=model`` (its write queue counterexample).
   * - R3
     - An 8-byte read at 0x3C is split by the completer at the 64-byte
       boundary into two completions for one tag in slots 0 and 1 of one
       beat. Both read a remaining count of 8 and both write 4, so the count
       never reaches zero, the read ends in a false time-out and every later
       read waits behind it.
     - High
     - Two update lanes, a three-input subtract when both slots name one tag,
       and forwarding from an update to both slots of the next beat. This is
       the second one-cycle path of the timing budget.
     - ``+test=review`` (the 8-byte read at 0x3C, and a 260-byte read at
       0x103C whose first 4-byte completion shares a beat with the next one).
       Pipeline model, and ``+test=model`` (its one-tag pair
       counterexamples).
   * - R4
     - With one ``fab_m`` packet for a whole 1 KB transfer, a host posted
       write that arrives before the second read's completions waits for the
       end of the packet, so completions pass a posted write. Once host writes
       use up the posted credit, the root complex holds its next write with
       those completions behind it, and nothing moves until the time-out.
     - High
     - Each read request is its own ``fab_m`` packet with its own tuser and
       rotation. A read's packet starts once its last completion has passed
       the tag check, and waiting host requests go first at each packet
       boundary.
     - ``+test=ordering`` (host posted writes between the completions of one
       transfer, posted credit at its minimum). Message model (order and
       deadlock).
   * - R5
     - The fabric sends a DMA write and then the completion for an earlier
       host read of a status register. If the write waits in a single command
       queue behind a read that needs ring lines, or for posted credit, while
       the completion goes out, the host can read stale data.
     - High
     - ``fab_s`` fills a posted, a non-posted and a completion queue in
       arrival order. A read or a completion waits for all older posted
       writes, a posted write may pass both, and a completion may pass a read
       that waits for ring lines or credit.
     - ``+test=ordering`` (posted credit withheld while a fabric completion
       follows a DMA write, and the mirror cases with a read waiting for ring
       lines or for non-posted credit). Message model (order).
   * - R6
     - ``rst_tl_n`` asserts after beat 6 of a 1 KB DMA write on ``fab_s``.
       The fabric keeps beat 7 valid, and after the reset the splitter takes
       its tuser as a descriptor and writes to an address that the fabric
       never gave. An open ``fab_m`` packet stays open across ``rst_tl_n``,
       and after ``rst_fab_n`` read-out resumes in the middle of a read.
     - High
     - The side that keeps running tracks packet boundaries. After
       ``rst_tl_n``, ``fab_s`` drops the interrupted packet up to its
       ``tlast``. When ``rst_tl_n`` asserts, an open ``fab_m`` packet is closed
       at once with the reset status. After ``rst_fab_n``, read commands not
       yet issued are dropped, and the data of reads issued before it is
       discarded at read-out.
     - ``+test=reset_tl`` and ``+test=reset_fab`` (each reset swept over the
       cycles of a ``fab_m`` packet and a ``fab_s`` packet, each followed by an
       access in the first cycle after the reset ends). ``+test=resets`` (each
       reset alone and all four together at their minimum lengths).
   * - R7
     - A single 64-byte read whose completion is lost, followed by no input.
       With only an input term in its enable, the reassembly gate stays shut,
       the time-out counter stops and the fabric never gets its error. The
       same cause strands the last beat of a burst in the parser and the
       read-out after the last completion. A synchronous reset also needs the
       clock.
     - High
     - Each gate's enable has an input term, a busy term and a time-out tick
       from a free-running prescaler in the ungated clock control, and each
       gate is held open while its domain's reset is asserted.
     - ``+test=review`` (a lost completion on an idle block ends in a time-out
       status on ``fab_m``, and the last beat of a burst and its read-out
       complete with no further input). RTL assertions that no unit receives a
       valid input while its gate is closed.
   * - R8
     - A 512-byte read answered with UR carries no data, so its count never
       reaches zero. It ends only at the time-out and holds its lines
       meanwhile, and the ring fills in about half a microsecond. A
       zero-length read gets no line and a count of zero, so its tag is free
       at issue and its 1-DW completion lands on a free or reused tag.
     - Medium
     - A UR or CA completion ends its read at once, in request order, with
       that status on ``fab_m``, and frees its tag. Poisoned data is marked in
       the status. A zero-length read takes one line and a count of one byte,
       and ends as an empty packet.
     - ``+test=errors`` (UR, CA and poisoned completions, zero-length and
       one-byte reads, each followed by more reads on the same tag).
       Pipeline model (zero-length reads, UR or CA beside data of one tag),
       and ``+test=model`` (its time-out and quarantine counterexamples).
   * - R9
     - Every line of a read is held from its reservation, so it lives through
       the whole completion span of its read (16 ns for a 512-byte read), not
       half of it. The plan's terms gave 539 ns of line life against the
       544 ns that 16 KB lasts at 30.1 B/ns, and the sum was misstated.
     - Medium
     - The ring was first reserved when the transmit arbiter granted the
       read, at most four cycles before ``ctl_tx``. It is now reserved when
       the MRd is placed in a ``ctl_tx`` beat (U1 to U6), and the MRd leaves
       the port at most four cycles after that; a read's packet starts at
       most four cycles after its last completion has passed the tag check.
       The unaligned run measures a line life of 528.9 ns (533.8 ns with the
       reservation at the grant).
     - ``+test=workload`` and ``+test=unaligned`` at a 500 ns round trip,
       with the figures held by the limits (100.00% and 99.77% on
       ``ctl_rx``). RTL assertions on the two four-cycle latencies.
   * - S1
     - DMA reads hold all 256 ring lines and the non-posted command queue is
       full. The next packet on ``fab_s`` is another read command, so
       ``fab_s_tready`` is low, and the completion for host read H1 waits
       behind it. On ``fab_m`` host read H2 goes out ahead of finished read
       data, and the fabric holds ``fab_m_tready`` low until H1's completion
       leaves. No line is freed and nothing moves. Letting completions pass
       reads inside the block does not help, because the completion never
       enters its queue.
     - High
     - Two credit ports. The fabric sends a DMA read command only against a
       read-command credit (``fab_s_np_credit`` returns one when a command
       entry is freed), so a read command never blocks ``fab_s``. The bridge
       sends a host read on ``fab_m`` only against a host read credit from
       ``fab_m_np_credit``, and host writes and read data pass host reads
       that wait for credit.
     - ``+test=ordering`` (ring full and all read command credits used, the
       completion for H1 taken while H2 waits for its credit and read data
       keeps moving). The testbench's fabric model checks both credit rules
       in every run. Message model (deadlock, and the two credit rules).
   * - S2
     - The fabric sends a 4 KB read command, three of its eight reads are
       issued, and ``rst_fab_n`` is pulsed alone. If discarding stopped at the
       first read issued after the reset, the five later reads of the old
       command would reach the restarted fabric, which may have reused the
       transfer id.
     - High
     - On ``rst_fab_n`` the splitter drops its non-posted queue, the read
       pieces not yet granted and the command credits not yet returned, and
       reassembly marks every outstanding read, and any read granted during
       the reset, to be discarded at read-out.
     - ``+test=reset_fab``, whose scoreboard refuses ``fab_m`` data of reads
       that the reset must discard.
   * - S3
     - The host streams writes (256-byte writes with ``fab_m_tready`` high
       three cycles in four, or 4-byte writes at any ready pattern). The host
       request queue is never empty at a packet boundary, host requests
       always go first, and finished DMA reads never start, so the ring fills
       and DMA reads stop for as long as the stream lasts.
     - Medium
     - The host write queue is marked at its tail when read data or a host
       read with credit waits at a packet boundary. The writes queued then go
       first, and later ones wait until the waiting request has started.
       Host reads and read data take turns.
     - ``+test=host_writes`` (256-byte and 4-byte host write streams with
       DMA reads, each read's wait bounded by the writes ahead of it, posted
       order checked).
   * - S4
     - The fabric offers the first beat of a packet, ``rst_tl_n`` asserts
       before the beat is taken, and AXI4-Stream forbids withdrawing it. After
       the reset the beat is taken as a new packet, so a write from before the
       reset reaches the host, or a completion with a stale handle is
       answered.
     - Medium
     - A ``fab_s`` packet whose first beat is offered while ``fab_tl_active``
       is low after a clk_tl reset is dropped up to its ``tlast`` and counted
       in ``DROPPED_FAB``. No generation number or new port is needed.
     - ``+test=reset_tl`` (stale read command, write and completion held at
       the pins through the reset, and a write first offered during it).
       ``+test=resets`` and ``+test=errors`` (stale and second completions
       dropped).
   * - S5
     - If write data on ``fab_s`` starts in lane 0 while the transmit path
       expects bytes in their address lanes, unaligned writes land one or more
       bytes off in host memory, and aligned traffic hides it.
     - High
     - Already settled before the RTL. The interface puts the first byte of
       write and completion data in lane 0, and the transmit assembler has a
       pipelined byte rotator that places it at its address offset in the
       TLP.
     - ``+test=unaligned`` and ``+test=random`` (payload bytes of unaligned
       writes checked on ``ctl_tx``).

Review of the changed sections
------------------------------

The sections of the specification and the interface that changed after the
RTL was written were reviewed in the same way: host writes at full rate, the
fixes of S3 and S4, and the read path's tag range, write queue pacing, sizing,
ring budget and per-line read-out. The reviewer had no part in the design and
was given only the statement of work and the changed sections. Concrete cases
were worked through the text step by step and its budgets were recomputed from
its own figures. Nothing was simulated. T3 and T5 were worked again against a
later version of the read path's text.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Host writes W1 to W4 are queued when a host read with credit waits at
       a boundary, so the queue is marked behind W4. Host write W5 then
       arrives on ``ctl_rx``, and after it the last completion of DMA read R.
       At the boundary after W4 the host read and R are both ready, and if
       the turn goes to R, its packet leaves before W5, which arrived before
       R's last completion. A flag that the host sets after writing its data
       can then reach the fabric before the data.
     - High
     - Read data passes the writes behind a mark only when the mark was
       placed while it was already waiting. Under a mark placed for a host
       read alone, read data waits for every queued host write, W5 included.
       The message model, with this rule taken from the RTL, finds no
       counterexample.
     - Message model (``msg_host_writes``, two DMA reads, two host writes
       and two host reads, 5,184,628 states). ``+test=host_writes`` checks
       posted order in its streams, and ``+test=review`` runs this sequence
       in four variants (W5 leaves ``fab_m`` before R in each).
   * - T2
     - A 256-byte host write is passed on to ``fab_m`` word by word, and
       ``rst_tl_n`` asserts when its first words have left on ``fab_m`` and
       its last two are still in the receive buffer or the output registers.
       The buffer is cleared, AXI4-Stream cannot withdraw the words already
       sent, and the changed text gives no outcome. The fabric may append the
       next host write to the open packet or execute a truncated write.
     - High
     - Fixed in the interface. The block already closes a cut packet:
       the beats built go out, then one closing beat with ``tlast``,
       ``tkeep`` zero and status 5, and the next host write starts a packet
       of its own. The interface now requires the fabric to hold a host
       write until its ``tlast`` beat and to discard a packet closed with
       status 5 whole. Nothing is counted, because the counters clear with
       ``rst_tl_n``.
     - ``+test=review``, 18 cuts of a 256-byte host write after one to three
       words, with ``fab_m`` always ready and ready three cycles of four.
   * - T3
     - An unaligned 4 KB transfer reserves 65 lines in 136.5 ns, 0.476 lines
       a ns. With the measured line life of 533.8 ns and 6.8 idle lines the
       ring needs 260.9 lines against 256, so unaligned transfers cannot run
       at full rate at a 500 ns round trip. The first version of the text
       stated no rate at all.
     - High
     - Partly fixed. The specification states the ring budget as 0.476 x
       line life + idle lines <= 256 with its measured terms. Whole-line
       reads are no longer held by the write queue pacing, which raised the
       unaligned run from 96.5% to 97.8% on average over five seeds at 64
       tags. Counting freed lines into the eligibility a cycle earlier, as
       proposed, gave no gain, and lines are already freed one by one.
       Fixed later at its cause: a cycle account of the run showed most idle
       lines held while a read with its lines waited for a ``ctl_tx``
       boundary, and the lines are now reserved at the placement of the MRd
       (U1 to U6), which takes the run to 99.77%. Letting the gearbox take a
       read's lines before the read has ended was not built, and it must not
       start the packet before the last completion because of S3.
     - ``+test=unaligned`` (99.77% on ``ctl_rx``; 97.54% to 98.25% before
       the read queue).
   * - T4
     - ``rst_tl_n`` is low for clk_fab cycles 0 to 100 and ``rst_fab_n`` for
       cycles 10 to 20. A ``fab_s`` packet first offered in cycle 15 falls
       under the exemption for the clk_fab reset and is taken after cycle
       100, although it was offered during the clk_tl reset, while the drop
       rule marks it at cycle 21. The two rules contradict each other, and
       the same holds when ``rst_tl_n`` lies wholly inside the clk_fab reset.
     - Medium
     - Fixed. Each clk_tl reset sets a clk_tl notice that stays until the
       clk_fab side, out of its own reset, acknowledges it, and a packet
       offered while the notice is pending in the first clk_fab cycle after
       a clk_fab reset is dropped after both resets. The specification gives
       the rule and a window of 3 clk_fab cycles near each boundary.
     - ``+test=resets``: the clk_fab reset inside the clk_tl reset, the
       clk_tl reset inside the clk_fab reset, and the clk_fab reset alone
       (packet taken). The first case already passed before the fix,
       because the packet is still offered when the clk_fab reset ends and
       the clk_tl reset marks it then. The second failed before the fix
       (the packet was executed).
   * - T5
     - 32 tags carry at most 32 / 537 ns = 0.060 reads a ns, 90% of the 0.066
       that unaligned 4 KB transfers need, while the package held 32 and the
       text said only that every count works. The later text claimed full
       rate at 36 tags down to reads of about 450 bytes, but 452-byte aligned
       reads take eight lines for 15 beats and need 285 lines. The cell
       counts are 2.4 to 2.7 times the 50,000 instances of the statement of
       work.
     - Medium
     - ``NUM_TAGS`` is 36, the smallest count at which the tags do not limit
       unaligned transfers (94.29% at 34, 98.25% at every count from 36 to
       96). The specification states the rate of other reads as the lower
       of the tag bound and the ring bound. The cell count is stated with its
       cause, the port, skid and queue registers, and is not brought back to
       50,000.
     - ``+test=unaligned`` at the package value, and the tag range sweep
       (*Tag count* under ``runs/``). Streams of 452-byte and 512-byte
       aligned reads: none yet.
   * - T6
     - The S3 bound gave 33 clk_fab cycles for six writes of four words, one
       host read and two cycles, which make 27. It also ignored the credits,
       which keep at most eight words of 256-byte writes in the buffer and
       two in the output registers. A loose bound lets a testbench miss a
       slip of several writes.
     - Low
     - The bound is derived from the receive credits, in the specification
       and in the testbench. The testbench allows the smaller of 4 x (words
       per write) and 11 words, the two output registers, one host read, two
       clk_fab cycles for the mark and 24 clk_tl cycles of read-out, which
       gives 56 clk_tl cycles for 256-byte writes, 68 at ``fab_m_tready``
       three cycles in four and 42 for 4-byte writes. It measures 23, 25 and
       21.
     - ``+test=host_writes``
   * - T7
     - At 99.5% of ``ctl_rx`` cycles a stream of 256-byte host writes fills
       0.995 x 8 / 8.5 = 93.6% of ``fab_m`` cycles, below the 94% floor that
       had been proposed for ``fab_m``, so the two thresholds disagree. The
       idle figure of the first read path text had no unit.
     - Low
     - The testbench derives the ``fab_m`` floor from the ``ctl_rx`` floor,
       93.6%. The stream measures 100.00% on ``ctl_rx`` and 94.10% on
       ``fab_m``. Idle ring figures are given in lines.
     - ``+test=host_writes``
   * - T8
     - Two one-DW host writes with 3-DW headers share one ``ctl_rx`` beat,
       and both words complete in it. If both moved to the output registers
       in the next cycle, two posted header credits would fall due in one
       cycle, while ``ctl_rx_cr_ph`` returns one a cycle.
     - Low
     - No change. The receive buffer moves one word a cycle, so the second
       write's word and its header credit follow a cycle later, and header
       returns that fall due together with those of a dropped TLP wait in a
       counter. This was read in the RTL and not run as a directed case. The
       specification and the interface now say so.
     - None directed. Every run checks that the returned receive credits
       never exceed those advertised.

The review did not cover two completions of one tag in one beat and the
count update, the time-out scan, the order queue full and empty at
``NUM_TAGS``, a clk_fab reset alone during a host write on ``fab_m``, and
the per-line read-out against the stages between the tag check and the ring
writer, which the text did not give. The queue bound behind the pacing
exemption was read, and no failing case was found.

Review of the read queue
------------------------

The reservation of ring lines moved from the transmit arbiter's grant to the
placement of the MRd on ``ctl_tx``, with the granted MRd waiting in a
one-entry read queue of the transmit assembler, a line counted free from the
cycle of its read, and the time-out counted from the placement. The changed
sections of the specification (Data flow, Units, Pipeline, Ring, Tags and
credits, Error handling, Throughput and ring, Tag count) went to a reviewer
who had no part in the design and was given only the statement of work and
those sections. The reviewer worked concrete cases through the text cycle by
cycle and recomputed its budgets. Nothing was simulated. The review came
after the change had been built and measured in a working copy, and before
it was merged; U2 was then fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - A 256-byte write W to address A is granted in cycle 0, and a read R
       of A in cycle 1 with the ring empty and ``ctl_tx`` idle. If R takes
       the next TLP boundary, it reaches the port before W and returns old
       data, against the PCIe rule that a read does not pass a posted
       request.
     - High
     - No change in the RTL. The unchanged ordering rule already stops it:
       the splitter grants a read only after the last older write piece has
       started in the assembler (its bar), so W is under way when R enters
       the read queue and R follows W's last beat. The changed sections did
       not repeat that rule; the Ring section now names it.
     - ``+test=review``, case "read behind a write to the same address" (one
       write, two writes, and a write passing a read that waits for lines).
       It fails on a copy of the RTL whose splitter ignores the bar.
   * - U2
     - Read R of tag 5 waits for lines while its tag is open. A stray CplD
       for tag 5 writes into lines that another read still holds, or a UR or
       CA for tag 5 ends R before it is placed, and the read-out then frees
       eight lines that R never reserved, so the free count passes 256.
     - Medium
     - Fixed. A completion for the read whose MRd still waits is
       unexpected: dropped, not written and counted, and the waiting read is
       placed and answered as usual. Only one read waits at a time, so the
       tag check compares with the queue's tag.
     - ``+test=review``, case "completion for a waiting read" (a CplD and a
       CA for every tag without an MRd out, the waiting read's among them).
       It fails on the RTL without the rule (wrong data on ``fab_m`` and a
       CA status). RTL assertion ``ring_lines_bound``.
   * - U3
     - ``rst_fab_n`` while the ring is full and a read waits: if the discard
       rule frees the waiting read's lines, the count reaches 264 once the
       placed reads drain. The text gave no outcome for the read queue under
       either reset.
     - Medium
     - Specified. Under ``rst_fab_n`` the waiting MRd is still placed once
       its lines are free, so its lines are reserved before its read-out
       frees them. ``rst_tl_n`` clears the line pointer, the read queue, the
       free count and the read-out pointer at one edge, and the waiting read
       is dropped with its tag.
     - ``+test=review``, case "reset while a read waits" (``rst_tl_n`` while
       the MRd waits, after it left, and at its placement; a full round of
       32 reads and a waiting one after the reset), and three ``rst_fab_n``
       cases: while the read waits, just after its MRd is placed, and with
       the clk_tl copy of the reset entering in the cycle in which the MRd
       is placed. In the last two the oldest read is answered with CA, which
       frees its lines one a cycle, so that the placement falls in the clk_fab
       phase in which the reset can enter clk_tl. The testbench finds both
       cycles at the ports (the MRd is seen on ``ctl_tx`` three cycles after
       its placement, the reset enters clk_tl one cycle before
       ``fab_tl_active`` falls) and fails the run unless they coincide. Each
       case checks that the waiting MRd leaves once, that no data of a read
       granted before the reset reaches ``fab_m``, and that a new round of
       32 reads takes all 256 lines with a 33rd waiting. The two latencies
       were confirmed once with probes on the RTL in a build outside the
       sign-off, whose testbench may not reach inside the design. The exact
       cycle case fails on a copy of the RTL that reserves no lines for an
       MRd placed in the first cycle of the reset (33 MRds for 33 reads, and
       the assertion ``ring_lines_bound``), on which the earlier case, whose
       reset entered three cycles before the placement, passed. The earlier
       cases were seen to fail on copies where ``rst_fab_n`` clears the read
       queue or the waiting read is placed without reserving its lines, and
       those copies were not run again on the new cases.
   * - U4
     - At 99.5% the ring needs 0.995 x 0.476 x 528.9 + 5.2 = 255.8 of 256
       lines, a margin of about 0.4 ns of line life, less than the spread
       over seeds, and the equation's 99.4% at the longest seed disagrees
       with the 99.62% measured.
     - Medium
     - The specification states the margin, that the equation is an estimate
       from mean terms and the bench run decides, that most of the gain is
       the controller model's queueing, and that the free path from the
       read-out stays unregistered.
     - ``+test=unaligned`` (99.77%), and seeds 1 to 5 (99.62% to 99.77%), run
       in a working copy.
   * - U5
     - The line life table gave the at-grant term as 4.4 ns against a
       four-cycle bound, and kept a read-to-free term of 1 ns although a line
       now counts as free at its read.
     - Low
     - The text now says that the table's line life runs to the free signal
       while the count takes the line back a cycle earlier, and that the
       4.4 ns against the bound was not explained (the monitor's cycle
       boundaries were not compared with the assertion's).
     - None beyond the monitor runs.
   * - U6
     - With a time-out of one tick a read that waited long is placed; if the
       scan sees the waiting mark cleared but the old stamp, it times the read
       out as its MRd leaves.
     - Low
     - No change. The scan's step is cancelled when the scanned tag is placed
       in its stamp-read or compare cycle, and the time-out is blocked while
       the tag waits or was placed in the cycle before, which covers every
       cycle between the old stamp and the new one (read in the RTL).
     - ``+test=review``, case "read waits past the time-out" (time-out of two
       ticks, a wait of 659 cycles, the read then ends with its data). It
       fails on a copy of the RTL without the new stamp.

Review of revision B
--------------------

Revision B changes only the configuration port (*Marias-BRG specification*,
Revisions) and reaches silicon as a metal-only change of release 1.1 on its
spare cells. The revision B RTL, its specification and the spare cells within
reach went to a reviewer who had no part in the change. The reviewer worked
each case below edge by edge through the RTL and ran the directed cases in a
small bench of its own that drove revision A and revision B side by side,
with 3,000 random privileged transfers compared after every clk_apb edge.
The layout figures of V1 were read from release 1.1's routed DEF and the
kit's slow-corner tables before the patch existed; the patched layout's own
figures are in the ECO record (``runs/eco_rev_b.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The only clk_apb spare flops sit by the APB pins, about 150 um from the
       register logic. Driven from the flop's QN or any x1 spare gate, a
       crossing of about 27 fF rises in about 390 ps at SS against the 320 ps
       limit, and ``apb_pprot[0]`` has no port buffer.
     - High
     - Each crossing starts at a spare BUFx4, and ``apb_pprot[0]`` enters
       through a spare BUFx4 beside its pin. The first patched layout still
       broke the limit at the far end of the ``apb_pprot[0]`` net (369 ps),
       so a second BUFx4 repeats it half way.
     - Sign-off slack and electrical on the patched layout, and the slew and
       load of every ECO net in the ECO record.
   * - V2
     - The testbench drew a random ``apb_pprot`` for every access and expected
       ID 0x4252_4701, so on revision B half of its configuration writes
       would be refused and fail, while its ``STATUS`` checks masked bit 3.
     - Low
     - Configuration writes go out privileged unless a case sets
       ``apb_pprot``, bits 2 and 1 stay random, and a register model checks
       every APB access of every run, ``STATUS[3]`` included.
     - Every run. The privilege cases of ``+test=apb`` fail on revision A's
       RTL.
   * - V3
     - The interface text that revision B contradicts: ``apb_pprot``
       ignored, a write with no strobe ending without error, the ID value,
       ``STATUS`` without bit 3, a copy after each write.
     - Low
     - *Marias-BRG interface* (Configuration registers) gives the outcome of
       every access in a table, and the revisions are listed in the
       specification.
     - Read against this list.
   * - V4
     - Revision A documented ``apb_pprot`` as ignored, so a top may tie it
       low. On revision B every configuration write from such a top is
       refused and the block keeps its reset configuration.
     - Low
     - *Marias-BRG integration* says that ``apb_pprot[0]`` must carry the
       master's privilege, and gives the pin's load and budget.
     - The integration notes.
   * - V5
     - The flag is set at the edge that registers the refused write's
       response, one edge before the transfer ends, not at its end.
     - None
     - No master can see the difference: every transfer that follows
       samples the flag after the write has ended, and a reset at either
       edge gives the same result. The specification names the edge.
     - Privilege case ``flag``: a refused write, then ``STATUS`` reads back
       to back.

The reviewer found no fault in these cases, each worked edge by edge and
each a directed case of the privilege cases in ``+test=apb``: a refused
write to each of the three registers with and without strobes
(``refuse_ctrl``, ``refuse_requester_id``, ``refuse_cpl_timeout``), a
``STATUS`` read right after a refusal (``flag``), a refused write followed at
once by a privileged one (``refuse_then_privileged``), a refused write while
a configuration copy is in flight and refused writes during ``rst_tl_n``
(``in_flight``), the flag through each reset alone and a refused write as the
first access after ``rst_apb_n`` (``flag_resets``), misaligned and unprivileged writes to ``SCRATCH``,
``STATUS``, ``ID`` and the counters (``other_offsets``), and every
``apb_pprot`` value on privileged writes (``privileged``). The timing of the
new paths was estimated in the review at more than 3 ns of setup slack at
SS; the patched layout's figures are in the ECO record.


Model checking
==============

We check two parts of the tag and ring protocol with Murphi before their RTL
exists. The pipeline model follows the tag check of ``brg_cpl_reasm`` cycle by
cycle. The message model follows tags, ring lines and packets between the
splitter, the reassembly, the gearbox, the controller and the fabric. Both
run at the smallest sizes at which requests collide. ``make model`` runs
them with ``model/run.sh``, outside CI. The script needs the Debian package
``rumur`` and a C compiler. It translates each model, compiles it with
``-O2 -mcx16``, runs it on four threads with a five-minute limit, and fails on
a missing tool, a compile error, a time-out or an error trace. Build products
go to ``build/model/``.

The figures below come from one run of ``make model`` after the ring lines
moved from the grant to the placement of the MRd. It took 37 minutes in all
on a machine shared with a layout run, and every run ended with its expected
result. Figures from before that change are marked as such.

Each model has a constant ``FAULT`` that plants one known fault. The script
also runs every fault variant on one thread, so that its trace is a shortest
one, and fails unless the variant stops with its expected message. For the
pipeline model, ``model/decode_trace.py`` turns a trace into one line of
inputs per cycle (``build/model/pipe_fault*.trace.txt``).

Pipeline model
--------------

``model/reasm_pipe.m`` fires one rule per clk_tl cycle. In each cycle the
completer puts the next beat into the lookup stage, with up to two completion
headers (slot 0 and slot 1) or the second beat of a long completion, and one
side event may happen: a grant from the splitter, a time-out, the end of a
quarantine or a gearbox stall.

The model contains:

* the tag table in flops, with a busy bit (held until read-out), an open bit
  (the count is running), the remaining count, the status, the zero-length
  flag, the line count and the quarantine bit
* the lookup stage, which reads both slots' entries, and the update stage with
  two lanes, the three-input subtract when both slots name one tag, and
  forwarding registers that feed both slots of the next beat from both lanes
* the grant, which stands for the splitter's grant (``rd_issue``) and the
  placement of the MRd together. It lands in the table at the end of its
  cycle, may reuse a tag in the cycle of its ``tag_free`` and a line in the
  cycle after the line's read, and may be answered by a completion in the
  very next cycle.
* the time-out, which may fire in any cycle for an open read, the quarantine
  of one more time-out period, and late completions from the completer until
  the quarantine ends
* UR and CA completions, which end a read at once, also beside a data
  completion of the same tag in one beat
* zero-length reads, with a count of one and a one-DW completion
* completions of one beat and of two beats, with any number of cycles without
  a beat between the two (``ctl_rx_valid`` low). A completion in slot 1 with
  more than one DW always takes two beats, and one of two beats in slot 0
  leaves slot 1 of its first beat empty.
* the ring writer one cycle after the update stage, as ``brg_cpl_stream`` and
  ``brg_cpl_ring_ctrl`` build it: the slot 0 completion or the open stream
  with its current line (``writer_line``), a word for the next line when the
  data wraps into it, and the first word of a slot 1 completion at its own
  line (``up_line[1]``)
* one write queue with one ring write every second cycle, and the registered
  ``wq_hold``
* the read-out in request order from a FIFO of tags, with the head entry
  registered one cycle behind the table (``head_fresh``, ``head_open``), one
  line per read cycle, ``tag_free`` with one port and the splitter's free pool
  behind it

The read-out follows the rule of ``brg_cpl_reasm``. The head read must have
ended, and its lines are taken one at a time in ring order. A line of a read
with data is read in a read cycle once no word for that line waits in the
write queue and the registered line check is clear. The check is set when, in
the cycle before, the ring writer's line for the head read's tag, or the first
line of a slot 1 completion of that tag, was the line now at the pointer (or
the next one, chosen by ``ring_free``). An error, time-out or zero-length read
sends one slot without data in a read cycle and then frees its other lines in
any cycle, each once no completion of its tag is in the ring writer and no word
for that line is queued.

Sizes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Reason
   * - Tags
     - 2
     - two reads in flight, so that lanes and forwarding see two tags
   * - Ring lines
     - 3
     - a two-line read beside a one-line read, and a full ring
   * - Reads
     - 0, 1 or 3 DW in one line, 2 DW in two lines
     - the 2-DW read has its first DW at the end of line 0, like the 8-byte
       read at 0x3C, so that a pair in one beat and a long completion both
       cross a line. The 3-DW read gives a pair followed by a third completion.
   * - Write queue
     - 4 words, hold margin 3
     - small enough that two reads can overfill it

The queue stands for the most loaded macro. Each completion gives it one word
for every line that the completion covers, which is the worst case for short
completions. The read-out's check of all four queues for a word of its line is
a check of this one queue.

The ring lines of a read are reserved when the transmit assembler places its
MRd in a ``ctl_tx`` beat, not at the grant. We kept the model's single grant
event and did not change its rules, for these reasons:

* A line read out in cycle *n* is free for a grant of the model from cycle
  *n* + 1. The assembler counts the line as free in cycle *n* and registers
  its ring check, so its earliest placement on that line is also cycle
  *n* + 1. The model was ahead of the earlier RTL, whose splitter counted a
  free line only after ``ring_free`` had reached its counter, and it now
  matches the RTL.
* The model lets the completer answer in the cycle of the grant, so the
  first completion can be in lookup one cycle later. In the RTL the MRd is
  on the ``ctl_tx`` port register three cycles after its placement. Even a
  controller that answered in the next cycle would put the completion on the
  ``ctl_rx`` port register two cycles after that, and the parser and lookup
  take two more, so lookup comes at least seven cycles after the placement.
  The model's completions thus include every timing that the RTL allows.
* The check on ring writes after read-out needs no bound on the round trip.
  A read granted in cycle *n* + 1 pushes its first word in cycle *n* + 4 and
  writes it in cycle *n* + 5 at the earliest, four cycles after the old
  line's read. Lines are reserved and freed in ring order, and the check
  already holds every word to a line that its own read still holds.
* Between its grant and its placement a read has its entry, its place in the
  order queue and its charge in the pacing hold, but no completion and no
  time-out. Nothing in the tag check or the read-out acts on it then, and
  the hold only rises earlier. The model leaves this wait out. The message
  model has it.

What it checks, at every state or step:

* no remaining count underflows, and no open read is left with nothing still
  to arrive (the lost-count check, which catches R3)
* every read ends exactly once, with the status of what happened to it, and
  only after all of its data has been counted
* reads go out in request order, and every read goes out
* no completion of a live read is dropped, and no late completion is counted
* no word is written to a line after that line has been read out or freed,
  and when a read's last line goes, no word of the read is left in the queue
  or the ring writer
* the write queue never overflows
* a tag is in the splitter's pool only when its entry is free, and a free
  entry is never missing from the pool (no leaked tag)
* at most one tag is returned per cycle
* sixteen cover points, which must all be reached: a pair of one tag in one
  beat, forwarding from the other lane, a pair after forwarding, UR or CA
  beside data, a dropped late completion, a grant while a late completion of
  that tag is in lookup, a completion sent in the cycle of its grant, read-out
  and quarantine end of one tag in one cycle, a zero-length read sent out, a
  line read while the second beat of its read's last completion is still to
  come, a line held by the line check alone, a line held by a queued word
  alone, a gap before a second beat, a full write queue, a full ring, and
  ``wq_hold`` with a free tag

The drain check (``CHECK_DRAIN``) proves that from every state some
continuation sends every read out, empties the pipeline, the writer and the
queue and returns every tag. Rumur proves this liveness property on one
thread. At reads of up to 2 DW and three ring lines it took 212 s on a loaded
machine, and the planted fault 9 did not finish in five minutes, so we run it
with two ring lines, reads of up to 2 DW, a queue of 3 words and a margin of 2.
The drain check therefore never sees a two-line read beside another read.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Run (``model/run.sh``)
     - Result
     - States
     - Time
   * - ``pipe``
     - no error, all covers reached
     - 594,650
     - 229 s
   * - ``pipe_drain``
     - no error
     - 48,140
     - 134 s

The pipeline rules did not change, so the state counts are those of the run
before the change. The times are longer on the loaded machine. Fault 9 took
279 s and fault 6 took 258 s on one thread, close to the five-minute limit,
so a run on a busier machine can fail them by time-out.

The design passed with the per-line read-out. While we wrote the model we
had to settle the points below. Each has a fault variant that breaks it and
fails, and the specification carries them.

* The table read and its write are one beat apart (lookup, then update). A
  deeper pipeline needs forwarding from every stage in between.
* Each slot of the next beat compares its tag with both lanes' results. When
  both slots name one tag, both forwarding registers hold the final count.
* A time-out is not taken while either stage holds a completion for that tag.
  It waits for a later tick.
* A tag is held until its read has been read out, so the read's fields for
  ``fab_m`` stay in its entry. A timed-out tag is returned once both the
  read-out and the quarantine have ended. ``tag_free`` is decided from the
  entry's state after the cycle's writes, because both can end in the same
  cycle.
* The quarantine timer keeps running after the read-out.
* ``tag_free`` has one port. A quarantine end that would return a tag in the
  cycle in which the read-out returns another waits for a later tick.
* A read without data (error, time-out or zero-length) frees a line only once
  no completion of its tag is in the ring writer and no word for the line is
  queued, because the line is reserved again at once.
* A data line needs both checks. The queue check covers words already pushed,
  and the registered line check covers the word that the writer is still
  building. The line check alone lets a line go while its word still waits
  in the queue behind another read's word (fault 11), and the queue check
  alone lets it go while the writer holds its word as a partial one
  (fault 10).
* The line check must also watch the first word of a slot 1 completion
  (fault 12). Such a completion may carry the read's last data into a line
  with nothing pushed yet.
* The registered check is enough because the head entry is one cycle old. A
  read is seen to have ended two cycles after its last completion leaves the
  update stage, and by then the writer has been on that completion's first
  line for one cycle, so the check already holds that line. The writer moves
  forward at most one line a beat, and a word that wraps into the next line
  is queued at once, where the queue check sees it.
* ``wq_hold`` counts the words of the read granted in the same cycle, besides
  the queued words, the words in the ring writer, the words that open reads
  can still deliver, and a margin of one read. It is a register, so the grant
  in the next cycle does not see it. The RTL keeps two of its eight queue
  words for the words in the ring writer instead of counting them.
* ``rd_issue`` needs no forwarding. A completion for the new read reads the
  new entry in lookup, one cycle after the grant at the earliest.

The model also showed that the half of the line check that ``ring_free``
selects (``block_next``) never decides a step. A data line is read only in a
read cycle, and the cycle after a step is a write cycle, so a data step never
follows a step directly. With the check reduced to ``block_same`` the model
passed with the same 594,650 states (run by hand, not part of ``make
model``). The logic is harmless, and we keep it because it does not rest on
the strict alternation of read and write cycles.

Two assumptions are needed and cannot be checked in the design. A late
completion reaches the tag check no later than the end of the quarantine,
that is, within one more time-out period after the time-out. The read and
write cycles alternate strictly, which the clock control gives while neither
clock is in reset.

What the model leaves out: the poisoned status (a sticky bit on the same
forwarding path), the receive parser, the ring's data and the position of
words within a line (the model checks only that a line's words land before
its read-out and before it is freed), the other three macros and the order of
words between them, completions longer than two beats or two lines (the
writer only moves forward, so a longer one repeats the same steps), reads
discarded after a clk_fab reset, resets, the ring budget assertion, the
balanced share of long completions (every completion costs one word for each
line, the worst case for short ones), and the tick period (a time-out may come
in any cycle). Gearbox credits are a stall event, which may hold any step
that sends a slot.

Fault variants
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - FAULT
     - Planted fault
     - What the run printed
   * - 1
     - one lane, so two slots of one tag in a beat keep only slot 1's update
     - ``invariant "remaining count lost" failed`` (4,613 states)
   * - 2
     - no forwarding to the next beat
     - ``invariant "remaining count lost" failed`` (21,394 states)
   * - 3
     - forwarding only from lane *k* to slot *k*
     - ``invariant "remaining count lost" failed`` (21,396 states)
   * - 4
     - time-out taken while the tag is in the pipeline
     - ``Assertion failed: ... read ended twice`` (3,628 states)
   * - 5
     - no quarantine after a time-out
     - ``Assertion failed: ... late completion counted against a live read``
       (319,631 states)
   * - 6
     - ``wq_hold`` leaves out the read granted in the same cycle
     - ``Assertion failed: ... write queue overflow`` (475,875 states)
   * - 7
     - ``tag_free`` from the entry bits before the cycle's writes
     - ``invariant "tag leaked" failed`` (15,577 states)
   * - 8
     - a read without data frees its lines without waiting for the ring
       writer and the queue
     - ``Assertion failed: ... ring write after its line was read out``
       (96,472 states)
   * - 9
     - quarantine timer stops at read-out (run at the drain sizes)
     - ``liveness property "every read ends and every tag returns" violated``
       (35,532 states)
   * - 10
     - a data line is read without the registered line check
     - ``Assertion failed: ... ring write after its line was read out``
       (96,333 states)
   * - 11
     - a data line is read while a word for it waits in the queue
     - ``Assertion failed: ... ring write after its line was read out``
       (225,782 states)
   * - 12
     - the line check leaves out the first word of a slot 1 completion
     - ``Assertion failed: ... ring write after its line was read out``
       (97,563 states)

Test cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace below is the shortest one for its fault. Cycle 1 is the first
cycle of the model. A completion sent in cycle *n* is in the lookup stage in
cycle *n* + 1 and in the update stage in cycle *n* + 2. In the model a read
can be answered at once. A testbench cannot do that, so it applies the same
order on ``ctl_rx`` after the read's MRd, with the beats as given. Every test
ends by checking each read's ``fab_m`` packet (one packet, in request order,
with its status and data), the counters, and that all tags and lines come
back (a further burst of ``NUM_TAGS`` reads must all issue).

``pipe_pair_one_beat`` (FAULT 1, R3)
   Cycle 1: grant tag 0 for a 2-DW read. Send two 1-DW completions of tag 0
   in slot 0 and slot 1 of one beat. In the bench this is an 8-byte read at
   0x3C, answered with two 4-byte CplD split at 0x40, in one ``ctl_rx`` beat.
   The read must end with status OK.

``pipe_back_to_back`` (FAULT 2)
   Cycle 1: grant tag 0 for 2 DW, and send a 1-DW completion in slot 1.
   Cycle 2: send the second 1-DW completion in slot 1 of the next beat. In
   the bench: the same 8-byte read, its two completions in slot 1 of two
   consecutive beats.

``pipe_cross_lane`` (FAULT 3)
   Cycle 1: grant tag 0 for 2 DW, and send a 1-DW completion in slot 1.
   Cycle 2: send the second one in slot 0 of the next beat.

``pipe_timeout_in_flight`` (FAULT 4)
   Cycle 1: grant tag 0 for a zero-length read, and send its 1-DW completion.
   Cycle 3: the time-out expires while that completion is in the update
   stage. In the bench: ``CPL_TIMEOUT`` at 1 tick, a zero-length read whose
   completion is placed in each of the eight cycles around the expiry in
   turn. The read must end exactly once, with OK or with time-out, and a
   dropped completion must be counted in UNEXPECTED_CPL.

``pipe_late_after_timeout`` (FAULT 5)
   Cycle 1: grant tag 0 for a zero-length read. Cycle 2: its time-out.
   Cycle 4: its read-out. Cycle 5: a late 1-DW completion for tag 0 arrives
   while tag 0 would be granted again. In the bench: time out a read, then
   send its completion within the next time-out period while further reads
   are issued. The completion must be counted as unexpected, the tag must not
   appear in an MRd until the quarantine has ended, and the next read on it
   must end OK.

``pipe_hold_same_cycle`` (FAULT 6)
   Cycle 2: grant tag 0 for 3 DW, and send two 1-DW completions of it in one
   beat. Cycle 3: grant tag 1 for 2 DW over two lines, and send its whole
   completion in slot 0 and the last 1-DW completion of tag 0 in slot 1. In
   the bench: a 12-byte read at a 64-byte boundary answered with three 4-byte
   CplD, two in one beat and the third in slot 1 of the next, and in the
   cycle after its grant a second short read whose words fall in the same
   macro. The splitter must not grant the second read while the hold covers
   the first, and no data may be lost (R2). With the read queue the RTL
   grants the second read three cycles after the first at the earliest (the
   MRd enters the queue in the cycle after its grant and is placed in the
   cycle after that), so the model's grant in the next cycle is a harder
   case than the bench can make, and the bench sends the second read as
   early as the splitter takes it.

``pipe_retire_at_quarantine_end`` (FAULT 7)
   Cycle 1: grant tag 0 for a zero-length read. Cycle 2: its time-out.
   Cycle 4: its read-out and its quarantine end in the same cycle. In the
   bench: time out a read that waits behind an older read, and release the
   older read so that the read-out falls on each cycle around the end of the
   quarantine in turn. The tag must come back.

``pipe_error_beside_data`` (FAULT 8)
   Cycle 2: grant tag 0 for 3 DW, and send a 1-DW completion of tag 0 in slot
   0 and a CA completion of tag 0 in slot 1 of one beat. In the bench: a
   12-byte read answered with a 4-byte CplD and a CA Cpl in one beat, followed
   by reads that reuse its line. The read must end with CA, and the next
   read's data must be intact.

``pipe_quarantine_after_readout`` (FAULT 9)
   A read times out and is read out before its quarantine ends. In the bench:
   after such a read, wait two time-out periods, then issue ``NUM_TAGS``
   reads at once. Every one must issue.

The three cases below check the per-line read-out. Each must run after the
ring has wrapped once with other data, so that a line read too early shows
stale bytes on ``fab_m``.

``pipe_slot1_long`` (FAULT 10 and FAULT 12)
   Cycle 2: grant tag 0 for 3 DW in one line, and send its whole completion
   in slot 1, so that its data runs on into the next beat. Cycle 3 or later:
   the second beat. Cycle 6: the faulty read-out takes the line before the
   second beat's word is written. In the bench: a 12-byte read at a 64-byte
   boundary, answered by one CplD whose header is in DW 4 to 6 of a beat,
   with its first data DW in DW 7 and the other two in DW 0 and 1 of the next
   beat, and slot 0 of the first beat idle. Variants: slot 0 of the first
   beat carries a 1-DW CplD of another read that ends there, and the same
   read at 0x3C, so that the second beat fills line 1. The read must go out
   with its 12 bytes.

``pipe_word_behind_other_read`` (FAULT 11)
   Cycle 2: grant tag 0 for 1 DW. Cycle 3: grant tag 1 for 1 DW, and send
   tag 1's completion in slot 0 and tag 0's in slot 1 of one beat. Tag 0's
   word then waits in the queue behind tag 1's, and the faulty read-out takes
   tag 0's line in cycle 8 before the word is written. In the bench: 4-byte
   reads R0 at 0x2000 and R1 at 0x2040, both on macro 0, answered in one beat
   with R1's CplD in slot 0 and R0's in slot 1. Variant: four such reads
   answered in reverse order, two per beat. Every read must go out with its
   data, in request order.

Message model
-------------

``model/tag_ring_msg.m`` has one rule for each message that a party sends or
takes. The parties are the fabric (on ``fab_s`` and ``fab_m``), the bridge
(``fab_s`` intake, transmit arbiter, tag check, read-out and gearbox) and the
controller with the host behind it (on ``ctl_tx`` and ``ctl_rx``). Each link
is a FIFO. Every rule that takes a message matches it against the state of
the party that takes it, and a message that the state does not expect is an
error. The gearbox and the host queues step at clk_fab edges instead, in one
rule that fires only when the edge changes something, so that a stuck state
is still seen.

The model contains:

* DMA read commands, sent by the fabric against ``fab_s_np_credit``, DMA
  writes and the fabric's completions for host reads, which fill the posted,
  non-posted and completion queues in arrival order
* the transmit arbiter, which grants reads in command order, each with a
  tag (the lowest free one) and its non-posted credit, into the transmit
  assembler's read queue of one MRd, and only while that queue is empty
* the placement of the MRd in the assembler, which waits until the ring has
  the read's one or two lines, reserves them and sends the MRd on ``ctl_tx``
* DMA writes and completions on ``ctl_tx``, each only after every older DMA
  write, which pass an MRd in the read queue
* the controller, which answers each MRd with one or two completions (the
  split at the 64-byte boundary) or with UR or CA, in any interleaving
  between tags, and which sends host writes against PH credit and host reads
  against NPH credit. A completion does not pass a host write that the
  controller has already issued, which is the PCIe ordering rule.
* the time-out of an open read whose MRd has been placed, the quarantine,
  and late completions until the quarantine ends
* the read-out in request order, which moves the oldest ended read into
  the gearbox's line slots
* the gearbox and the two host queues at each clk_fab edge, with the
  registers that the rule rests on. At a packet boundary a shown host write
  word goes first, then a host read with credit or read data, which take
  turns (``host_read_last``). Read data starts only while ``hp_block`` is
  low and not in the edge after a read passed a mark (``hp_marked`` and
  ``read_started``). The gearbox raises ``hold_request`` when a host read
  with credit or read data waits, and ``hold_read`` when read data waits.
  At the next edge the host write queue marks its tail (``mark_active``,
  ``mark_read`` from ``hold_read``, ``mark_count``), shows only the marked
  writes, and lifts the mark when the request it was placed for stops
  waiting. ``hp_block`` counts the marked writes under a mark placed while
  read data waited, and every queued write otherwise. A take is counted at
  the edge after it, and the gearbox then uses the word behind the head. A
  host read is shown one edge after every older host write was counted.
  Every ``fab_m`` packet is one beat.
* a fabric that takes a host read only against a credit it has granted, and
  that holds ``fab_m_tready`` low for every packet while a completion it
  sent for a host read is still in ``fab_s``

What it checks:

* ownership: every ring line in use belongs to exactly one read whose MRd
  has been placed (until the fabric takes its packet), a read in the read
  queue owns no line, no tag is held by two reads, and every completion is
  counted against the read that owns its tag
* no read ends while its MRd waits in the read queue
* data and status: a packet with status OK carries all of its read's data,
  and an error or time-out status matches what happened to the read
* order: read data in request order on ``fab_m``, host writes in order, no
  read data or host read ahead of an earlier host write, DMA writes in order
  on ``ctl_tx``, and no MRd or completion ahead of an earlier DMA write
* deadlock: the run fails on any state in which no rule can fire, other than
  the state in which every read has been delivered and every request
  answered. Every rule uses up a finite budget or moves a message on, so
  with no stuck state every run ends with all reads delivered exactly once.
* cover points that must be reached, among them an MRd waiting in the read
  queue for ring lines, a completion that passes it, a DMA write that passes
  an earlier read, host writes and read data that pass a host
  read waiting for credit, the fabric holding ``fab_m`` with read data
  waiting, a late completion on its way to a quarantined tag and a full ring
  with a command waiting. With two host writes it must also reach read data
  passing the writes behind its own mark, read data waiting under a mark
  placed for a host read alone, a second read held for one edge after a read
  passed a mark, and a host read and read data each going on its turn.

We run it in three configurations, because the traffic together takes more
than five minutes. All have 2 tags, 2 ring lines, one read command entry
(``NP_DEPTH``), one posted and one completion entry, one host write entry,
two host read entries, one fabric host read slot and links that hold two
messages. The third has two host writes and two host reads. Two writes is
the smallest number at which a write arrives behind a mark, and the second
host read is needed for read data to take its turn beside a host read.
Fault 1 runs in a fourth configuration of four reads and one host read,
with no writes and no errors (``msg_deadlock`` in ``model/run.sh``).

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 12 12 8

   * - Run
     - Traffic
     - Result
     - States
     - States, lines at the grant
     - Time
   * - ``msg``
     - 2 DMA reads (with UR, CA, time-out and late completions), 1 host
       write, 1 host read
     - no error, covers reached
     - 8,924,234
     - 8,585,394
     - 56 s
   * - ``msg_credit``
     - 3 DMA reads (no errors), 1 DMA write, 1 host write, 1 host read
     - no error, covers reached
     - 11,770,612
     - 7,039,656
     - 72 s
   * - ``msg_host_writes``
     - 2 DMA reads (no errors), 2 host writes, 2 host reads
     - no error, covers reached
     - 6,591,174
     - 5,184,628
     - 38 s

The column of lines at the grant gives the figures of the earlier run of
``bash model/run.sh msg``, on the model before the change.

The mark rule of the RTL passes in all three. The clk_fab edges made the
earlier sizes too large, so we cut them. ``msg`` has two reads instead of
three, and ``msg_credit`` one host read instead of two. A run of ``msg`` at
three reads passed 40 million states in 162 s with its queue still growing,
and ``msg_credit`` at two host reads stopped at the five-minute limit after
49 million states. ``msg_host_writes`` with a DMA write added passed with
38,120,118 states in 214 s on four threads, which is too close to the limit
to keep, so the DMA write is left out of that configuration. The cover of a
read that waits behind a DMA write is therefore reached only in
``msg_credit``, and so is the cover of a DMA write that passes an earlier
read. These longer runs were made by hand on copies of the model,
before the read queue was added.

With the ring lines reserved at the placement the three configurations
still pass. The read queue adds states, most in ``msg_credit``, whose third
read can now wait in the read queue while the first two hold the ring.

Fault 1 no longer deadlocks in the credit configuration. A granted read now
waits in the read queue and frees its command entry, so the three reads of
that configuration cannot both fill the command queue and hold a read
command at the head of ``fab_s``. A run of fault 1 in the credit
configuration on four threads found no error in 12,825,724 states (87 s, by
hand on a copy of the model). The deadlock needs a fourth read, and fault 1
now runs in a configuration of its own.

Fault 11 fails on the new invariant as soon as the time-out fires. Without
that invariant it fails one step later on the ownership check, because the
timed-out read is read out and its packet is counted with lines that were
never reserved (177 states, by hand on a copy). In the RTL the read-out would
return those lines to the assembler's count, and a later MRd could overfill
the ring.

The review case of one mark for both waiting classes (read data passing
the writes behind a mark placed for a host read) is planted as fault 8 and
fails, and so does fault 9, in which a second read starts on the stale
``hp_block`` in the edge after a read passed a mark. The guard on
``hp_marked`` and ``read_started`` is therefore needed.

The message model needs the following rules, which the specification
carries.

* The fabric sends a read command only against ``fab_s_np_credit``, and the
  bridge returns one when a command leaves its queue. A read command then
  never waits at the head of ``fab_s``, so the completions and writes behind
  it always reach their queues.
* A read or completion leaves for ``ctl_tx`` only after every DMA write that
  arrived before it. A DMA write or a completion may pass a read that waits
  for a tag, for credit or for the read queue, and an MRd that waits in the
  read queue for ring lines.
* The arbiter grants a read only into an empty read queue. The read's lines
  are reserved when its MRd is placed, and it owns none before (fault 10).
* A read whose MRd waits in the read queue does not time out, because its
  time-out counts from the placement (fault 11).
* The read-out sends reads in request order, each once it has ended.
* At every packet boundary the gearbox takes a shown host write first. A
  host read goes only against ``fab_m_np_credit``, and while it waits for
  credit, host writes and read data pass it.
* Read data passes the writes behind a mark only under a mark placed while
  read data waited. Under a mark placed for a host read alone it waits for
  every queued write (fault 8).
* One read passes a mark. The next read waits for the edge at which the mark
  is lifted and ``hp_block`` counts every queued write again (fault 9).
* A timed-out tag is not granted again before its quarantine ends.
* The receive side puts a host write into its queue at least one clk_fab
  edge before the first line of any read whose last completion came after
  that write reaches the gearbox. The RTL gives at least five clk_tl cycles.
  The model assumes this and does not check it. Without it, read data can
  start on an ``hp_block`` that has not yet seen the write, and the model
  fails at once.

The model also rests on these assumptions about the parties outside the
bridge: the time-out is longer than an MRd's stay in ``ctl_tx`` after its
placement, late completions arrive before the quarantine ends, and the
fabric takes a host read for which it has granted a credit.

What the model leaves out: clk_tl cycles and beats (the pipeline model has
them), packets of more than one beat (a host write of several words, a read
of several lines), the split of host write words between the buffer and the
two output registers (a queued write is shown at the next edge), more than
one read per command (the cut of a transfer), the TLP boundary that an MRd
waits for (a placement here is one step), poisoned data, resets, the line
slots' own credits (a read's lines are held until the fabric takes its
packet, which stands for the ring lines and the slots together), and credit
limits on ``ctl_tx`` for non-posted requests and completions (they are
always available here, and only the posted credit is withheld). The
controller here sends completions only for MRds that it has taken, late ones
included, so the RTL's drop of a completion for the tag of a read that waits
in the read queue is not exercised.

Fault variants
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - FAULT
     - Run
     - Planted fault
     - What the run printed
   * - 1
     - deadlock
     - the fabric sends read commands without ``fab_s_np_credit``
     - ``deadlock`` (187,884 states)
   * - 2
     - error
     - the gearbox picks read data ahead of a waiting host write
     - ``Assertion failed: ... read data passed an earlier host write``
       (33,569 states)
   * - 3
     - credit
     - a fabric completion leaves ahead of an older DMA write
     - ``Assertion failed: ... completion passed an earlier DMA write``
       (29,879 states)
   * - 4
     - error
     - no quarantine after a time-out
     - ``completion for a tag with no open read`` (1,223 states)
   * - 5
     - error
     - the read-out takes any ended read, not the oldest
     - ``Assertion failed: ... read data out of request order``
       (48,882 states)
   * - 6
     - credit
     - the gearbox sends host reads without ``fab_m_np_credit``
     - ``host read on fab_m without fab_m_np_credit`` (545 states)
   * - 7
     - error
     - a read's packet starts after its first completion
     - ``Assertion failed: ... read data sent before all of its
       completions`` (1,267 states)
   * - 8
     - host writes
     - read data passes the writes behind any mark, also one placed for a
       host read alone
     - ``Assertion failed: ... read data passed an earlier host write``
       (1,128,477 states)
   * - 9
     - host writes
     - no guard on ``hp_marked`` and ``read_started``, so a second read
       starts in the edge after a read passed a mark
     - ``Assertion failed: ... read data passed an earlier host write``
       (2,844,440 states)
   * - 10
     - error
     - the assembler places an MRd without waiting for its ring lines
     - ``invariant "ring overfilled" failed`` (1,134 states)
   * - 11
     - error
     - a read times out while its MRd waits in the read queue
     - ``invariant "read ended while its MRd waits in the read queue"
       failed`` (76 states)

Test cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``msg_read_command_blocks_fab_s`` (FAULT 1, the deadlock without credits)
   The fabric sends read R0 (one line), read R1 (two lines), and then reads
   R2 and R3 (one line each). R0 is granted, placed and answered. R1 is
   granted and waits in the read queue for the line that R0 holds, and R2
   waits in the command queue behind it. The host sends host read H1, which
   goes out on ``fab_m``, and the fabric answers H1 on ``fab_s`` behind R3.
   R0's packet starts on ``fab_m``, and the fabric holds ``fab_m_tready`` low
   until H1's completion has left ``fab_s``. Without the read command credit
   R3 waits at the head of ``fab_s`` and nothing moves. In the bench the
   fabric model uses up its ``NP_CMD_DEPTH`` credits with reads that fill the
   ring, sends one more read and then the completion, and holds
   ``fab_m_tready`` as above. The bench must see that the fabric's read
   command waits for a credit, and that H1's completion reaches ``ctl_tx``.

``msg_host_write_before_data`` (FAULT 2, R4)
   A read is granted and its MRd goes out. The host sends a host write, and
   then the read's last completion (the model reaches the end of the read by
   its time-out). The host write must be on ``fab_m`` before the read's
   packet.

``msg_completion_after_dma_write`` (FAULT 3, R5)
   The fabric sends a DMA write while ``ctl_tx`` has no posted credit. The
   host sends a host read, the fabric answers it, and the answer must not
   reach ``ctl_tx`` before the DMA write.

``msg_late_completion_after_timeout`` (FAULT 4)
   A read is granted and its MRd goes out, and the read times out. The
   controller then sends its completion. It must be counted as unexpected,
   and the tag must not be used again before the quarantine ends.

``msg_timeout_behind_older_read`` (FAULT 5)
   Reads R0 (tag 0) and R1 (tag 1) are granted, and R1 times out while R0 is
   still open. R1's packet must wait until R0's has gone.

``msg_host_read_waits_for_credit`` (FAULT 6)
   The host sends a host read while the fabric has granted no
   ``fab_m_np_credit``. The read must wait, and host writes and read data
   behind it must go out.

``msg_split_completion`` (FAULT 7)
   A read is answered with two completions, split at the 64-byte boundary,
   with other traffic between them. Its packet must start only after the
   second one, and carry all of the data.

``msg_host_write_behind_mark`` (FAULT 8, review case of one mark)
   The shortest trace: the fabric sends read R and grants one
   ``fab_m_np_credit``, and R is granted and its MRd goes out. The host sends
   host read HR and then host write W1. At the next boundary both are shown,
   W1 goes first and HR waits, so the queue is marked for HR alone, behind
   W1. The host
   sends host write W2, which waits behind the mark, and HR goes out. The
   controller then sends R's only completion. With the fault, R's packet
   leaves ahead of W2. In the bench: hold ``fab_m_tready`` so that a host
   write and then a host read with credit wait at a packet boundary, then
   send a second host write and after it the last CplD of a waiting DMA read.
   The second host write must be on ``fab_m`` before the read's packet. The
   same case with the turn set the other way must pass as well.

``msg_read_behind_read_mark`` (FAULT 9)
   The shortest trace: reads R0 and R1 are granted and their MRds go out.
   R0's completion arrives, then host write W1. W1 goes out while R0 waits,
   so the queue is marked for read data behind W1. Host write W2 arrives
   behind the mark, and R0 passes it. R1's completion arrives and R1's line
   reaches the gearbox in the clk_fab cycle after R0's packet started. With
   the fault, R1's packet starts in that cycle, ahead of W2. In the bench:
   two single-beat DMA reads, a host write held at a boundary by
   ``fab_m_tready`` while the first read waits, a second host write, then
   the second read's CplD at once, so that its line reaches the gearbox
   within one clk_fab cycle of the first read's packet. W2 must be on
   ``fab_m`` before the second read's packet.

``msg_mrd_waits_for_lines`` (FAULT 10)
   The shortest trace: read R0 (one line) is granted and placed, and read R1
   (two lines) is granted while R0 holds one of the two lines. With the fault
   R1's MRd is placed at once and the ring is overfilled. In the bench: hold
   ``fab_m_tready`` low until the ring is full, then send a 512-byte read and
   behind it a DMA write and the fabric's completion for a host read. The
   read's MRd must not be on ``ctl_tx`` before eight lines have been read
   out, the write and the completion must go out ahead of it, and every read
   must be delivered with its data.

``msg_no_timeout_while_waiting`` (FAULT 11)
   The shortest trace: read R0 is granted into the read queue and times out
   there. In the bench: ``CPL_TIMEOUT`` at 1 tick, a ring held full by
   ``fab_m_tready`` for more than two time-out periods while a read waits in
   the read queue, then ``fab_m_tready`` released. The waiting read must be
   placed, answered and delivered with status OK, and ``UNEXPECTED_CPL``
   must not count.

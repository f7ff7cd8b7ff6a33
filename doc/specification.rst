Marias-BRG specification
========================

Marias-BRG is the transaction-layer bridge between one PCIe Gen5 x8 controller
and the FPGA fabric. The device carries four copies, one behind each
controller. The block is built on ASAP7 for 1.0 GHz, holds six SRAM macros
and about 128,000 cells at 38 tags (the plan counted on about 50,000), and is
implemented flat as one level named
``marias_brg``. At this size a flat flow reaches GDS in about an hour, while a
partition would add budgets, abstracts and a flat timing step without
shortening the work.

The controller side is a 256-bit TLP stream in each direction at 1.0 GHz with
credit returns. The fabric side is a 512-bit AXI4-Stream in each direction at
500 MHz, and configuration is a 32-bit APB4 port. A 288-bit NoC link in each
direction passes through the block from west to east. Ports, beat formats and
registers are specified in *Marias-BRG interface*, and what the chip top must
provide is in *Marias-BRG integration notes*. Both documents describe
revision C, and Revisions below says where revisions A and B differ.

Data flow
---------

A DMA read starts as a read command on ``fab_s``. The splitter cuts it into
read requests, allocates a tag and takes non-posted credit, and the transmit
assembler reserves ring lines in the reassembly buffer and sends each memory
read on ``ctl_tx``. Completions return on ``ctl_rx``. The receive parser
passes them to reassembly, which checks them against the tag table, writes
their data into the ring and counts down the tag's remaining bytes. Lines
leave the ring in request order and are captured on clk_fab. Each read
request goes out on ``fab_m`` as a separate packet, rotated so that its first
byte is in lane 0.

A DMA write arrives on ``fab_s`` with its data. The data goes into the write
buffer, the splitter cuts the write at 256-byte payloads and 4 KB boundaries
and takes posted credit, and the transmit assembler joins each header to its
payload on ``ctl_tx``.

Memory requests from the host arrive on ``ctl_rx``. The parser queues them,
and the gearbox sends them on ``fab_m`` with their data. A host write is
passed on word by word as its data arrives, without waiting for its last
beat. The fabric answers a host read with a completion on ``fab_s``, which the
transmit assembler sends on ``ctl_tx`` under completion credit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 17 45

   * - Unit
     - Module
     - Clock and region
     - Function
   * - Controller ports
     - ``brg_ctl_port``
     - clk_tl, ungated
     - ``ctl_`` port registers, one-beat transmit skid, receive credit
       return, transmit credit intake
   * - Receive parser
     - ``brg_rx_parser``
     - clk_tl, receive
     - two TLP slots a beat, header decode, completions to reassembly, host
       request queues, host read table
   * - Request splitter
     - ``brg_req_split``
     - clk_tl, splitter
     - ``fab_s`` intake, posted, non-posted and completion queues in arrival
       order, cutting, transmit arbiter, tag allocation, ring line assignment,
       transmit credit counters, host read completions
   * - Completion reassembly
     - ``brg_cpl_reasm``
     - clk_tl, reassembly
     - tag table with two update lanes, completion checks, per-macro write
       queues, in-order ring read, completion time-out, four 256x128 macros
   * - Transmit assembler
     - ``brg_tx_asm``
     - clk_tl, transmit
     - write buffer in two 64x256 macros, read queue and ring reservation,
       header build, payload byte rotator, two-slot beat packing
   * - Realigner and gearbox
     - ``brg_gearbox``
     - clk_fab, gearbox
     - ring line capture, 512-bit byte rotator, packing, host request merge
       onto ``fab_m``
   * - Fabric ports
     - ``brg_fab_port``
     - clk_fab, ungated
     - ``fab_`` port registers, ``fab_s`` skid, packet tracking and drops
   * - NoC stages
     - ``brg_noc_pipe``
     - clk_noc
     - two register stages in each direction
   * - Configuration
     - ``brg_apb_regs``
     - clk_apb and clk_tl
     - APB4 registers, configuration update into clk_tl, counters and their
       snapshot
   * - Clock control
     - ``brg_clk_ctrl``
     - clk_tl and clk_fab, ungated
     - clk_fab phase, time-out ticks, reset views, regional gate enables
   * - Wrappers
     - ``brg_sram_256x128``, ``brg_sram_64x256``, ``brg_clock_gate``,
       ``brg_sync``, ``brg_reset_sync``
     -
     - macros, integrated clock gates and synchronizers

The sizing parameter is the tag count ``NUM_TAGS``, set to 38. The function
works at every count from 32 to 96, and 38 keeps one tag spare over the
smallest count at which the tags do not limit the read rate (see Tag count
under Sizes and margins).

Pipeline
--------

Every unit is pipelined for one clk_tl stage of about 840 ps of logic and wire
(see Timing budget). The main latencies are these:

* ``ctl_rx`` is registered once at the pins, and the valid bit of that port
  register also opens the receive gate.
* The parser passes a completion beat to reassembly one cycle after the port
  register. The lookup stage of the tag check takes the next cycle and the
  update stage the one after, and the ring writer and the write queues
  follow.
* The transmit arbiter in the splitter grants a read, allocates its tag,
  assigns its ring lines, takes its credit and hands the MRd to the transmit
  assembler in one cycle. The MRd waits in the assembler's read queue until
  the ring has its lines, and then takes the next TLP boundary. It is on the
  ``ctl_tx`` port register three cycles after it is placed in a beat.
* A payload TLP's first beat follows its command by about six cycles (buffer
  read, capture, rotator, packer), and later TLPs overlap.
* ``ctl_tx`` has its output registers and a one-beat skid. A stall of
  ``ctl_tx_ready`` costs one bubble and no beat is lost.
* The gearbox captures a ring line at the clk_fab edge that closes the read
  cycle. A beat can be in its stage register at the next clk_fab edge and on
  the ``fab_m`` pins at the one after, so a read's first beat is on ``fab_m``
  two clk_fab cycles (4 ns) after the capture of the last line it needs.
* Host write data is packed by DW into 64-byte words in a buffer of 11 words
  in the receive region. A word moves from the buffer to one of two output
  registers in the cycle after its last DW is written. At most one word
  moves in each cycle, so of two words completed in one beat the second
  moves a cycle later. The gearbox sees
  both output registers. It takes one word in each clk_fab cycle, the head
  word, or the word behind it when it took the head at the previous edge, so
  host writes need no clk_tl to clk_fab round trip for each word. A host
  write's last data beat on ``ctl_rx`` is on the ``fab_m`` pins about eight
  clk_tl cycles later when ``fab_m`` is free.
* ``fab_s`` beats enter the ``fab_s`` port registers at the pins, with a
  one-beat skid. The splitter copies the valid bit, the last bit and the
  descriptor into clk_tl registers at the clk_tl edge between two clk_fab
  edges, and only the write buffer's write enable and data go straight from
  the clk_fab registers to the macro pins.

Two latencies set the ring budget. Each is fixed and carries an assertion in
the RTL:

* A read request's first beat leaves the ``ctl_tx`` port register at most four
  clk_tl cycles after its ring lines are reserved, which happens when the
  transmit assembler places it in a beat, not counting cycles in which
  ``ctl_tx`` is held.
* A read's first ring line is read at most four clk_tl cycles after the last
  beat of its last completion has left the update stage of the tag check, not
  counting cycles without a free gearbox line slot, cycles of a clk_fab reset,
  or cycles in which a word of that line waits behind a word of another line
  in its queue. No line is read before the ring writes of its data.

The clk_tl and clk_fab sides exchange signals only through registers, with at
most about four gate levels between the launching register and the capturing
register or macro pin, and all such paths are timed at one clk_tl period with
no exception. A clk_fab register that clk_tl logic reads is counted once, in
the clk_tl cycle that closes on a clk_fab edge. The clock control marks that
cycle by sampling a free-running clk_fab toggle flop in clk_tl, and the block
thus finds the phase of clk_fab by itself. The mark stays low while either side is
in reset, and after a clk_fab reset the first clk_fab edge is not marked, so
no exchange happens at it. A clk_tl register that clk_fab logic reads changes
only at a clk_fab edge.

Ring
----

The reassembly buffer is a ring of 256 lines of 64 bytes in four
``fakeram_256x128`` macros. Line *n* is address *n* in all four macros, and
macro *k* holds bytes 16\ *k* to 16\ *k* + 15 of each line. Every byte of a read
sits at its address offset within the line, so a completion split at the
64-byte read completion boundary starts and ends on a 16-byte word boundary,
and only the first and last words of a read can be partial. Receive data is
rotated by DW into line position before it is queued.

The splitter assigns lines in request order at the grant, one line for each
64-byte block that a read touches. The lines are reserved only in the cycle
in which the transmit assembler places the read's MRd in a ``ctl_tx`` beat.
Until then the MRd waits in the assembler's read queue, which holds one read,
and posted writes and completions pass it there. The splitter grants a read
only once the last posted write piece granted before it has started in the
assembler, so a read in the queue never passes an older write. A read that has its lines
takes the next TLP boundary, which can be up to 8.5 cycles away behind a
256-byte write. Reserving at the placement keeps the lines free during that
wait, and the splitter can grant the next read as soon as the queue is empty.
Each line is freed when it is read out, and lines are therefore freed in ring
order.

The assembler counts a line as free from the cycle in which the read-out
reads it, one cycle before the free reaches the counter. An MRd placed in the
next cycle leaves the port three cycles later, and no completion for it can
reach the ring before the macro read of the old line.

The macros alternate write and read cycles in a fixed phase with clk_fab. A
read is presented at the clk_tl edge that falls between two clk_fab edges, and
the line is captured by clk_fab flops in the gearbox one clk_tl period later.
Each macro has a write queue of 8 words. A write cycle takes one word for
each macro from whichever completions are waiting, each at its line. The ring therefore moves 32 bytes per ns in each direction (four
16-byte words, or one 64-byte line, every 2 ns) when completion words are
spread over the macros. Bursts of short or unaligned completions load one
macro, and the splitter paces reads against the write queues (see Tags and
credits).

The read-out takes the oldest read once it has ended and reads its lines in
ring order, one in each read cycle while the gearbox has a free line slot,
freeing each line as it goes. A line of a read with data is read once no
word for that line waits in a write queue and, in the cycle before, the ring
writer was not on that line for the read's tag, either with the completion
that it is writing or with the first word of a completion in slot 1. A read
with data goes to the gearbox line by line. An error, time-out or zero-length
read sends one slot without data and frees its other lines without slots,
each once no completion of its tag is in the ring writer and no word for
that line is queued. A read granted before or during a clk_fab reset frees
its lines and sends nothing.

Note that the check on the ring writer is registered and looks one cycle
back. It is enough because the read-out sees a read as ended two cycles after
its last completion has left the update stage, and by then the writer has
been on that completion's first line for one cycle.

Write buffer
------------

The write buffer holds 4 KB of DMA write payload and completion data from the
fabric in two ``fakeram7_64x256`` macros. It has 64 lines of 64 bytes. Bytes
0 to 31 of line *n* are at address *n* of the first macro, and bytes 32 to 63
at address *n* of the second. Every data beat of a DMA write or of a
successful completion takes one line, each packet starts on a new line, and
lines are freed in order as their TLPs are read out.

The two macros work on opposite phases. The first macro is written at the
clk_tl edge between two clk_fab edges and read in the cycle that closes on a
clk_fab edge, and the second the other way round, and in each clk_tl cycle
one macro takes a write while the other gives a read. A ``fab_s`` beat is
written as its low half at the first of these edges and its high half at the
second. The buffer therefore moves 32 bytes in and 32 bytes out in each
clk_tl cycle. While the clk_fab side is in reset the phase mark stays low, so
payload reads from the first macro wait for the end of that reset.

A completion is queued only after its last beat has been taken, so it
starts only when the whole packet is in the buffer. A write is queued at its
first beat and sent piece by piece as its data arrives: each 256-byte piece
(the first one up to the next 256-byte boundary) may go once its own bytes
and those of the piece after it are in the buffer, and the last piece once
the packet's last beat is. A write whose ``tlast`` comes early, or that is
cut by ``rst_fab_n``, keeps the pieces whose bytes have all arrived, which
are sent, and gives back the lines after them; the bytes of a piece that had
not wholly arrived are dropped, and nothing is counted. A write that ends
before its first piece is whole is dropped entirely. The transmit assembler rotates the payload from the buffer, whose first
byte is in lane 0, into PCIe DW lanes by its address.

Ordering
--------

* The splitter cuts reads at 512-byte and writes at 256-byte address
  boundaries, and no request crosses a 4 KB boundary. Only the first and last
  requests of a transfer can be unaligned, and no read touches more than
  eight lines.
* Completions for one tag arrive in address order, and completions for
  different tags may interleave in any order. Two completions of one tag can
  arrive in one beat.
* Every read request ends on ``fab_m`` exactly once, in request order, with its
  status.
* A read's packet may start once its last completion has passed the tag
  check. A host write that arrived on ``ctl_rx`` before that completion goes
  out on ``fab_m`` before the packet. At a packet boundary the gearbox sends a
  waiting host write first. When read data or a host read with credit waits
  at a boundary while host writes go, the host write queue is marked at its
  tail. The writes in the queue at that moment go first, the writes that
  arrive later wait behind the mark, and the mark is lifted when the waiting
  request has started. Read data passes the writes behind a mark only when
  it was already waiting when the mark was placed, because every write that
  arrived before its last completion is in the queue by then. Under a mark
  placed for a host read alone, read data still waits for every queued
  write. One read passes a mark, and the next read waits until the mark is
  lifted. When both a host read with credit and read data can go, they take
  turns. Completions therefore never pass an earlier posted request, and no
  stream of host writes or host reads can keep read data off ``fab_m``.
  The rule rests on the receive timing: a host write that arrived on
  ``ctl_rx`` before a read's last completion is in the host write queue at
  least five clk_tl cycles before the read's first line can reach the
  gearbox.
* Host reads never pass earlier host writes. Host writes and read data pass
  host reads that wait for credit, and read data may pass a host read that
  arrived before its last completion.
* On the transmit side ``fab_s`` fills a posted, a non-posted and a completion
  queue in arrival order. A read or a completion waits for all older posted
  writes, a posted write may pass both, and a completion may pass a read that
  waits for ring lines or credit.

Tags and credits
----------------

Tags 0 to ``NUM_TAGS`` - 1 are allocated by the transmit arbiter. A tag's
entry is in flops and holds its remaining byte count, its first ring line and
line count, the read's address bits, transfer and offset (the fields that its
``fab_m`` packet needs), its status and a quarantine bit. The grant writes the
entry at the end of its cycle, and a completion for the new read reads it in
the lookup stage one cycle later at the earliest. The grant therefore needs
no forwarding.

Reassembly keeps the tags of the granted reads in request order in a queue of
``NUM_TAGS`` entries, and the read-out takes its reads from the head. The
queue's pointers wrap at ``NUM_TAGS`` and not at a power of two. The tag
table, the free tag map, the order queue and the time-out scan all count to
``NUM_TAGS``, so every count from 32 to 96 works.

A read ends when its count reaches zero, when a UR or CA completion arrives,
or at its time-out. Its entry stays in use until its last line has been read
out of the ring. The tag is returned then, or, after a time-out, once both
the read-out and the quarantine have ended. Reassembly returns one tag a
cycle, decided from each entry's state after the writes of that cycle, because
a read-out and the end of a quarantine can finish in the same cycle. A
quarantine end that would return a tag in the cycle in which a read-out
returns another waits for the next scan visit. The arbiter may allocate a tag again
in the cycle in which it is returned.

The tag check has two stages, a table read and its write exactly one beat
apart. The lookup stage reads the entries named by both slots of a beat. The
update stage has two lanes. Each lane takes the entry's count, or the count
that either lane of the previous beat has just written when it names the same
tag. Each slot thus compares its tag with both lanes. When both slots name one
tag the second lane takes the first lane's result, so that its subtract has
three inputs (the count less both lengths), and both forwarding registers
hold the final count. Both lanes write the table and the forwarding registers
in the same cycle, and back-to-back completions for one tag update its count
in each cycle. A completion whose entry, after forwarding, has no open read
is unexpected, and it writes and forwards nothing.

Completion credit is advertised as unlimited, so ``ctl_rx`` is never held off,
and every read holds its ring lines from the placement of its MRd, before the
MRd can reach the controller. The splitter also holds back a read while its words could overfill one macro's write queue. For each
macro, reassembly charges each open read with the words that it can still
deliver to that macro beyond its balanced share, in sixteenths of a word:
each payload DW of a read gives each macro one sixteenth of a word of drain
time, because a macro writes one word every two cycles and a beat carries
eight DWs. The charge is added two cycles after the grant and released two
cycles after the read ends, or at the read-out for a timed-out read.
The hold, a register, rises when for some macro the queued words, the charges
of the open reads and an allowance of the largest charge (18 sixteenths) for
each read granted in this or the previous cycle exceed 4 words. The other 4
of the 8 words cover the words between the tag check and the queues and one
read granted before the hold reaches the splitter. The allowance for the
same-cycle grant is needed because the arbiter's next grant cannot see the
registered hold.

The hold does not apply to a read of whole lines, whose address and length
are multiples of 64 bytes and whose length is not zero. Such a read gives
every macro the same number of words and has no charge. It adds nothing to
the sum that the hold protects, and because its completions can arrive at
any later time, the hold at its grant says nothing about the queues when its
data comes. Holding such reads only bunched them, and their lines then lived
longer.

The block keeps these credits:

* Transmit credits for posted, non-posted and completion headers and data.
  They are zero after ``rst_tl_n`` and grow by the controller's grants. A
  request is sent only when its header and data credits are both available.
* Receive credits, which the block returns to the controller when an entry
  leaves its receive queue.
* Read command credits on ``fab_s`` (``fab_s_np_credit``) and host read
  credits on ``fab_m`` (``fab_m_np_credit``). A DMA read command does not block
  ``fab_s``, because the fabric sends one only against a free command entry,
  and a host read does not block ``fab_m``, because the gearbox sends one only
  against a fabric credit.
* Four gearbox line credits inside the block, one for each line slot in the
  gearbox, which pace the ring read-out against ``fab_m_tready``.

The credit values and rules seen at the ports are given in *Marias-BRG
interface*.

Error handling
--------------

Reassembly checks each completion against its tag. A successful completion
is taken only when it is a CplD, its byte count equals the read's remaining
count, its lower address is where that count puts the next byte (bits 6 to 2
only for a zero-length read), and it ends on a 16-byte word boundary unless it
is the read's last, which may run on only to the end of its last DW. A
completion for a tag with no open read, for the read whose MRd still waits in
the transmit assembler, or a successful one that fails these checks, is
unexpected. It is dropped, its data is not written, and it is counted. A
read that such a completion was meant for then ends at its time-out, or, if
its MRd was still waiting, is placed and answered as usual. A waiting read
thus cannot end, by data or by an error status, before its lines are
reserved, and the read-out never frees lines that were not reserved.

* A completion with any status other than SC ends the read at once, whatever
  its count, and discards the data already received. UR gives the UR status,
  and any other code the CA status. No field of such a completion is
  checked. A data completion and a UR or CA completion of one tag can share a
  beat, and the read then ends with the error. The read keeps its place in
  request order and goes out on ``fab_m`` in its turn with that status.
* A poisoned completion (EP set) is written as usual. The read is delivered
  whole, with the poisoned status. The status on ``fab_m`` is chosen in the
  order time-out, UR, CA, poisoned, OK.
* Each entry keeps the tick count at the placement of its MRd, and a scan
  visits one entry a cycle. The grant writes a first count and the placement
  writes it again, and a read whose MRd still waits in the transmit
  assembler does not time out, because its wait for ring lines depends on
  ``fab_m``. A read times out once more than ``CPL_TIMEOUT`` ticks of 256
  clk_tl cycles have passed since its placement, that is between
  ``CPL_TIMEOUT`` and ``CPL_TIMEOUT`` + 1 tick periods after the placement,
  plus up to ``NUM_TAGS`` + 2 cycles for the scan. A time-out is not taken in
  a cycle in which a completion for that tag is in the tag check, and waits
  for the next visit.
  The read ends with the time-out status, and its tag stays out of use for
  one more time-out period, timed the same way from the time-out (at the next
  visit when ``CPL_TIMEOUT`` is 0), so that a late completion for it is taken
  as unexpected. The quarantine keeps running after the read has been read
  out. A completion later than that can be taken
  as data of a new read of the tag, which the block cannot detect, so the
  design relies on completers answering within two time-out periods. With
  ``CPL_TIMEOUT`` at 0 no read times out.
* A zero-length read takes one line and a count of one byte. Its completion
  (one DW) ends it without writing data, and it goes out on ``fab_m`` as a
  one-beat packet with ``tkeep`` zero.
* An error, time-out or zero-length read frees each of its lines only once
  no completion of its tag is in the ring writer and no word for that line
  waits in a write queue, because a freed line can be reserved again at once.
* A TLP of a type that the block does not handle, or a poisoned host write,
  is dropped and counted, and so is a ``fab_s`` packet with the reserved
  operation.

Every error read ends as a one-beat ``fab_m`` packet with ``tkeep`` zero,
except a poisoned one. The status codes and the counters are given in
*Marias-BRG interface*.

Configuration port
------------------

The APB registers, the answer to each transfer and the clk_apb side of the
configuration copy are on clk_apb. A transfer is decoded at the clk_apb edge
that ends its setup phase, and its response (``apb_pready``,
``apb_pslverr`` and ``apb_prdata``) is registered at that edge, so a
register access ends at the next edge without a wait state. When the setup
phase falls in the last cycles of the synchronized clk_apb reset, the
decode moves to the edge that ends the access phase, and the transfer takes
one wait state. A counter read goes on through the snapshot handshake.

The decode reads ``apb_pprot[0]`` with the address and ``apb_pwrite``, at the
same edge. A write to ``CTRL``, ``REQUESTER_ID`` or ``CPL_TIMEOUT`` with
``apb_pprot[0]`` at 0 is refused there:

* Its response is the error response that a write to a read-only register
  gets, registered at the same edge.
* No byte of the register is written, whatever the strobes, and the flag
  that owes a configuration copy is not set. A copy that was owed or in
  flight goes on unchanged, because it takes its values from the registers
  and the refused write changed none of them.
* The refusal flag, ``STATUS[3]``, is set at the same edge.

The refusal flag is one clk_apb flop. The decode of a ``STATUS`` read
registers the flag into ``apb_prdata`` and clears it at the same edge, so
the read returns 1 and the next one returns 0 unless a write has been
refused between them. A refusal and a ``STATUS`` read cannot meet, because
APB carries one transfer at a time. The synchronized clk_apb reset clears
the flag at each edge while it is asserted, and the clk_tl and clk_fab
resets do not reach it.

The clk_tl copy changes only through the handshake, so a refused write that
was taken by mistake shows in clk_tl only through the copy's effects: the
Requester ID of the TLPs that follow (``REQUESTER_ID``), whether ``fab_s``
takes new packets (``CTRL``) and when a read with a late completion times
out (``CPL_TIMEOUT``).

Clock gating
------------

clk_tl has one regional gate for each of four regions (receive, reassembly,
transmit and splitter), and clk_fab has one for the gearbox. Port registers,
the APB logic, the clock control and the synchronizers stay ungated. Each
gate is an integrated clock gate behind ``brg_clock_gate`` with its test input
on ``scan_en``.

Each gate's enable is the OR of these terms:

* Input. Every input-valid register from another unit that can change the
  region's state, credit returns and configuration updates included.
* Busy. Any stage of the region holds work, any queue is not empty, any
  output pulse register is set, or a read-out is pending. A gated unit keeps
  each event pulse that it drives one cycle wide in this way.
* Tick. A one-cycle tick from the free-running prescaler in the clock control
  (one clk_tl cycle in 256 for the clk_tl gates, one clk_fab cycle in 128 for
  the gearbox). The time-out counters then advance with no other input.
* Reset. The gate is held open while its domain's reset is asserted, because
  the flops take that reset synchronously.

The input and busy terms come from the unit as one combinational request, and
the clock control ORs in the tick and the reset with nothing registered on the
enable path. Each gated unit carries an assertion that it receives no valid
input while its gate is closed.

The receive gate opens from the valid bit of the ``ctl_rx`` port register. It
is the first one-cycle path of the timing budget, into a gate whose clock
arrives about 180 ps before the port register's, so the valid port register
and the receive gate are placed close together.

Modes and scan
--------------

* ``func``: all four clocks at speed, ``scan_en`` and ``scan_mode`` low.
* ``shift``: all four clocks at 100 MHz from their own pins, ``scan_en`` and
  ``scan_mode`` high, and the four reset pins held high.

``scan_en`` drives the test input of each clock gate, and all regions are
clocked during shift. ``scan_mode`` makes each reset pin drive its domain's
synchronized reset directly. Every flop becomes an SDFH scan flop after the
floorplan, and the chains are stitched by location after a first global
placement and ordered again by clock leaf once the clock tree is built. The SDFH flop has only an inverted output, so a bit is inverted at
each stage of a chain, and ``scan_out`` shows ``scan_in`` inverted once for
each flop of the chain. No chain ends on the first stage of a synchronizer.
There are 16 chains, each within one clock domain and balanced by flop count
inside it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - clk_tl
     - controller ports, receive, splitter, reassembly, transmit, clock
       control, clk_tl side of the configuration
   * - ``scan_in[13:11]``, ``scan_out[13:11]``
     - clk_fab
     - fabric ports, gearbox
   * - ``scan_in[14]``, ``scan_out[14]``
     - clk_noc
     - NoC stages
   * - ``scan_in[15]``, ``scan_out[15]``
     - clk_apb
     - APB registers and their synchronizers

The split follows the synthesized flop counts, which put about three
quarters of the flops on clk_tl. The flop count of each chain is given in
*Marias-BRG integration notes* (section Scan).

Resets
------

Each clock domain has its own reset pin, asserted low and asynchronous at the
pin. ``brg_reset_sync`` passes it through two flops of the domain's clock, and
all flops take the synchronized reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. Assertion and release each take two edges of
the domain's clock. The regional gates open while their domain's reset is
asserted, and the gated flops see the reset at the gate's next edge. The
clock control keeps a sampled copy of each of the two synchronous domains'
resets in the other domain, and also a notice of each clk_tl reset that
stays until the clk_fab side has acknowledged it (see Overlapping resets
below). The APB side sees the clk_tl and clk_fab resets through a two-flop
synchronizer on clk_apb. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - A reset of this domain alone
   * - ``rst_tl_n``
     - Tags, ring, credits, queues and counters go idle or to zero: the
       splitter's line pointer, the transmit assembler's read queue and its
       count of free lines (back to 256) and the read-out pointer clear at
       the same edge, so an MRd that waited for lines is dropped with its
       tag. No
       ``ctl_rx`` beat is taken and no receive credit is returned while it is
       held, ``ctl_tx_valid`` is low, and ``fab_s_tready`` and
       ``fab_tl_active`` are low, which tells the fabric that its outstanding
       transfers are lost. ``fab_s`` beats held in the port registers are
       lost. After the reset ``fab_s`` drops the rest of a packet that was in
       progress up to its ``tlast``, and it also drops, up to its ``tlast``, a
       packet whose first beat was offered while ``fab_tl_active`` was low,
       because AXI4-Stream does not let the fabric withdraw a beat. The fabric
       must therefore start a packet that it wants executed only while
       ``fab_tl_active`` is high. The gearbox clears its line slots and
       closes an open ``fab_m`` packet, read data or host write, with the
       reset status. The beats already built still go out, and one closing
       beat follows them, even when ``fab_m`` stalls past the end of the
       reset. New packets wait for it. Nothing is counted, because the
       counters clear with the reset. Transmit credits restart from zero.
       The configuration copy in clk_tl keeps its values and is refreshed
       after the reset. ``rst_tl_n`` keeps the host read credits. The reset
       comes with the controller's transaction-layer reset, so no completion
       for an earlier tag follows it.
   * - ``rst_fab_n``
     - The fabric ports and the gearbox go idle, ``fab_s_tready``,
       ``fab_m_tvalid`` and ``fab_tl_active`` are low, and the host read
       credits restart from zero. In clk_tl the non-posted queue, the reads not
       yet granted and the read command credits not yet returned are dropped,
       because the fabric starts again with a full set of credits. Reads
       granted before or during the reset are still taken into the ring and
       discarded at read-out. A granted MRd that waits in the transmit
       assembler at the reset is still placed once its lines are free, so its
       lines are reserved before its read-out frees them. A completion whose packet is not complete is
       dropped, and a write whose packet is not complete keeps the pieces
       whose bytes have all arrived (see Write buffer); complete packets stay
       queued and are sent. Every host read
       already sent on ``fab_m`` is answered on ``ctl_tx`` with a
       completer-abort completion, and the rest of a partly sent host write is
       dropped and its credits returned. Host requests not yet sent stay
       queued and are sent after the reset. A host read counts as sent once
       the gearbox has taken it into its stage register, so one held in the
       stage or the ``fab_m`` port register at the reset, which the reset
       clears, is answered with CA. The clk_tl side counts the take at the
       next clk_fab edge, and skips it when the clk_fab side enters reset
       at the edge of the take. That host read stays at the head of the
       queue and is sent after the reset, because the reset clears the stage
       before the read can reach ``fab_m``.
   * - ``rst_noc_n``
     - All four NoC stages clear to zero, and flits in flight are lost.
   * - ``rst_apb_n``
     - The registers return to their reset values and the refusal flag
       (``STATUS[3]``) clears. The clk_tl copy of the configuration returns
       to the reset values within two clk_tl cycles, and a configuration copy
       follows. The counters live in clk_tl and are kept.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held until the flops of its domain have cleared and each other domain
that watches it has seen it. Flops in all domains take a reset at one edge,
the tag table and the queues included, and no reset needs a sequence. The
terms are:

* Pin phase. The first synchronizer flop may miss the pin's first period, so
  the synchronized reset can be one period shorter than the pin.
* Own flops. The ungated flops clear at the first edge of the synchronized
  reset, and the gated ones at the same edge, because the reset opens the
  gate's enable in the cycle before it.
* Sampled copy. The other clock of the synchronous pair needs one of its
  edges inside the synchronized reset (2 ns for clk_fab, 1 ns for clk_tl).
* Reset notice. The acknowledge of the previous clk_tl reset notice must have
  fallen in clk_tl before a clk_tl reset ends, which takes up to 6 ns from
  the start of the reset.
* APB side. A level is seen by a two-flop synchronizer for certain only if one
  sampling edge falls clear of both its transitions, so it must last more than
  one clk_apb period. We take two periods, 20 ns.

.. list-table::
   :header-rows: 1
   :widths: 13 17 52 18

   * - Reset
     - Minimum
     - Longest need after the pin phase
     - Margin
   * - ``rst_tl_n``
     - 32 clk_tl cycles (32 ns)
     - APB side, 20 ns (own flops 1 ns, clk_fab copy 2 ns, reset notice
       6 ns), plus 1 ns of pin phase: 21 ns
     - 11 ns
   * - ``rst_fab_n``
     - 16 clk_fab cycles (32 ns)
     - APB side (``STATUS[1]``), 20 ns (own flops 2 ns, clk_tl copy 1 ns),
       plus 2 ns of pin phase: 22 ns
     - 10 ns
   * - ``rst_noc_n``
     - 8 clk_noc cycles (8 ns)
     - own flops, 1 ns, plus 1 ns of pin phase: 2 ns. No other domain watches
       it.
     - 6 ns
   * - ``rst_apb_n``
     - 8 clk_apb cycles (80 ns)
     - own flops 10 ns, which also covers the clk_tl side seeing it, plus
       10 ns of pin phase: 20 ns
     - 60 ns

The configuration copy needs no length of either reset, because its
four-phase handshake changes the copied values only while both request and
acknowledge are low, and a copy in flight completes its four phases before
the next one starts. The clk_fab logic needs clk_tl running as well, since
both clocks come from one PLL and the clk_fab phase is found in clk_tl. The
resets may be asserted in any order and may overlap.

Overlapping resets
~~~~~~~~~~~~~~~~~~

A ``fab_s`` packet offered while ``fab_tl_active`` is low is taken as usual
only when the clk_fab reset alone held ``fab_tl_active`` low (the rule is in
*Marias-BRG interface*, Resets at the ports). The clk_fab copy of the clk_tl
reset cannot tell this, because a clk_tl reset that lies wholly inside a
clk_fab reset has passed before the clk_fab side leaves reset. The clock
control therefore hands each clk_tl reset across with a request and an
acknowledge:

* The request is a clk_tl flop that the clk_tl reset sets. It stays set
  after the reset until the acknowledge arrives through a two-flop
  synchronizer (``brg_sync``) on clk_tl.
* The request reaches clk_fab through a two-flop synchronizer as the
  notice. A clk_fab flop acknowledges it while the clk_fab side is out of
  reset and its copy of the clk_tl reset is low, and falls with the notice.
  The clk_fab reset clears the acknowledge, so a notice that arrives during
  a clk_fab reset is still pending when that reset ends.
* In the first clk_fab cycle after a clk_fab reset, ``fab_tl_active`` is low
  but the copy of the clk_tl reset has been cleared by the reset. A first
  beat offered in that cycle while the notice is pending marks its packet to
  be dropped, and because a beat once offered stays until taken, this
  catches every packet offered during the clk_fab reset. In every later
  cycle ``fab_tl_active`` is low only while the clk_fab side sees the clk_tl
  reset, and the usual drop applies.

The acknowledge rises one clk_fab cycle after the clk_fab side has seen the
clk_tl side leave reset, so a notice is still pending if the clk_fab side
enters reset at the first clk_fab edge after the clk_tl side has left it.
That clk_tl reset, which ended one clk_fab cycle before the clk_fab reset
began, is then handled as an overlapping one. At the other end the rule
holds to the edge, and a clk_tl reset that starts before ``fab_tl_active``
rises after a clk_fab reset drops the packet. Seen from the pins, each side
moves two or three of its own edges after its pin, so the outcome near a
boundary depends on the pin phases.
We give the window as K = 3 clk_fab cycles (6 ns). When ``rst_fab_n`` falls
within K of the rise of ``rst_tl_n``, before or after it, or ``rst_tl_n``
falls within K after the rise of ``rst_fab_n``, the packet may be taken or
dropped. Outside these windows the outcome is the one that the rule gives.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized from the
synthesized cell area (see Area and outline). The drawing gives core
coordinates in um on the planned outline.

.. code-block:: text

                fab_m pins                                 fab_s pins
    137 +------------------------------------+--+-----------------------------+
        | fab_m port registers, gearbox      |  | fab_s port registers,       |
        |   (clk_fab)                        |  | splitter                    |
    111 |    +--+  +--+   +--+  +--+         |  |                             |
     94 |-W--|R0|ch|R1|---|R2|ch|R3|--tag---|T-|---+-----+ch+-----+-------E--|
        |    |  |  |  |   |  |  |  |  table  |  |   | WB0 |  | WB1 |          |
     44 |-W--|  |  |  |---|  |  |  |---------|--|---+-----+--+-----+-------E--|
     27 |    +--+  +--+   +--+  +--+         |  |                             |
        | receive parser, ctl_rx port regs   |  | transmit, ctl_tx port regs  |
      0 +------------------------------------+--+-----------------------------+
                ctl_rx pins        clk_tl, clk_fab              ctl_tx pins
        x=0                                x=137                         x=274

* Read traffic flows north through the west half and write traffic south
  through the east half. The NoC band, 50 um high, is centred on the core and
  crosses both halves.
* The four ring macros stand in two pairs in the west half, centred on the
  band, starting 12 um from the west core edge. The macros of a pair face each
  other across a 10 um channel that holds the write and read registers and
  the macros' hold buffers, and the pairs stand back to back 8 um apart. The
  macro pins are on the west edge, so the western macro of each pair is
  mirrored about its vertical axis.
* The two write buffer macros face each other across a 10 um channel in the
  east half, inside the band, the pair centred between the corridor and the
  east edge. The western one is mirrored in the same way.
* Every macro has a 1 um halo in which no rows are placed.
* The west strip holds the APB registers, the configuration synchronizers and
  the west NoC stages (eastbound stage 1 and westbound stage 2). The east
  strip holds the east NoC stages. Each direction's stage-to-stage path
  crosses the block.
* The NoC wires run on M6 over the macros and on M4 and M6 elsewhere, with
  repeaters in the band outside the macros.
* The trunk corridor is 10 um wide on the centre line and runs the full
  height of the core as a placement blockage. Only the trunk buffers
  are placed in it.
* The west half carries the denser logic (tag table, write queues, gearbox),
  so the tag table and the reassembly control sit beside the corridor, in
  about 25 um between the last ring macro and the corridor on the planned
  outline. The first synthesis count decides whether the outline or the
  split between the halves must move.
* Pins are placed by interface over the unit that takes them, in bit order:
  ``fab_m`` on the west half and ``fab_s`` on the east half of the north edge,
  ``ctl_rx`` on the west half and ``ctl_tx`` on the east half of the south
  edge with clk_tl and clk_fab at the foot of the corridor, ``noc_w_`` across
  the band on the west edge with APB, the other clocks, the resets and the
  scan ports beside it, and ``noc_e_`` across the band on the east edge.
  North and south pins are on M5, west and east pins on M4, with the outgoing
  NoC bus on M6. Counts per edge are given in *Marias-BRG integration
  notes*.
* Power grid: M1 and M2 rails, M5 and M6 straps over the core and the macros,
  whose supply pins are on M4, and an M8 and M9 mesh carrying the block's
  supply pins. Signals are routed on M2 to M7.

Clock plan
----------

.. list-table::
   :header-rows: 1
   :widths: 12 28 16 24 20

   * - Clock
     - Source and entry
     - Period
     - Sinks
     - Structure
   * - clk_tl
     - controller PLL, south edge centre
     - 1.0 ns
     - controller ports, receive, splitter, reassembly and its macros,
       transmit and its macros, clock control, clk_tl side of the
       configuration
     - planned trunk, four regional gates
   * - clk_fab
     - same PLL, south edge centre
     - 2.0 ns, rising edges aligned with clk_tl
     - fabric ports, gearbox, clock control
     - planned trunk, one regional gate
   * - clk_noc
     - NoC PLL, west edge at the band
     - 1.0 ns, asynchronous
     - NoC stages
     - tree along the band
   * - clk_apb
     - west edge
     - 10 ns, asynchronous
     - APB registers, synchronizers
     - small tree in the west strip

clk_tl and clk_fab are timed together as one synchronous pair, with no
exception between them. clk_noc and clk_apb are asynchronous to each other
and to the pair, and each crossing to or from them goes through a two-flop
synchronizer or a handshake built from one.

From the south entry a spine runs north on the centre line through the
corridor. Branches of matched electrical length leave it for the five
regional gates and for the ungated taps, and the tree builder balances each
region below its gate. We follow the principle of the distribution in *A Novel
Clock Distribution Scheme for High Performance System and A Structural
Analysis of Coplanar and Microstrip Transmission Line* (section II), which
makes the electrical length from the driver to every receiver equal instead
of relying on the symmetry of an H-tree, whose skew that paper shows to grow
faster with distance (section V). Its differential low-swing lines and phase
blenders are circuit techniques that a standard-cell flow cannot use, and we
take only the matched lengths. Each regional gate is placed at the corner of
its region nearest the spine.

The targets hold at SS with extracted parasitics and the late derate, and are
also reported at FF:

* Insertion delay at most 350 ps on clk_tl, clk_fab and clk_noc, to match the
  controller on the same PLL and the ring neighbours on the NoC.
* Skew at most 80 ps across the clk_tl and clk_fab sinks together, gated
  sinks and macro clock pins included, and within clk_noc.
* Arrival at every regional gate at most 150 ps.

For each regional gate we report its location, its clock arrival and its
enable slack at both corners.

Timing budget
-------------

A clk_tl stage at SS has 1,000 ps, less 30 ps of setup uncertainty, about
95 ps of scan flop clock-to-output and about 35 ps of setup. About 840 ps
is left for logic and wire. The paths that shape the RTL are these:

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Path
     - From, to
     - Budget
   * - 1
     - ``ctl_rx`` valid port register to the receive gate's enable, one
       cycle
     - see below
   * - 2
     - tag table remaining-count update, one cycle, two lanes
     - see below
   * - 3
     - ring macro read to the gearbox line slots, one clk_tl period, with only
       the slot's hold multiplexer in front
     - 1,000 ps less 60 ps of clk_fab uncertainty, 240 ps of macro
       clock-to-output (218 ps with the 10% derate that a typical-only view
       takes) and 50 ps of setup leave 650 ps for the wire to the gearbox
   * - 4
     - NoC stage 1 to stage 2 across the block, clk_noc
     - about 200 ps of repeated wire over about 270 um against about 840 ps
   * - 5
     - 512-bit rotator on clk_fab, in two steps: 8-byte steps from the line
       slots into the stage register, then byte steps from the stage register
       into the ``fab_m`` port registers at the north edge
     - 2,000 ps less 60 ps of uncertainty and the register overheads, about
       1,800 ps for each step, three levels of multiplexers and the wire

Hold is set by the 0 ns minimum port delays, the macros' 50 ps hold and the
scan paths.

Path 1, receive gate enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid port register launches on the ungated clock, at about 300 ps of
insertion, and the receive gate latches its enable on a clock that arrives at
about 120 ps. The enable path is the parser's request OR (the valid bit and
the parser's busy term) and the clock control's OR with the tick and the
reset, three gate levels with nothing registered.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Plan (ps)
     - At the limits (ps)
   * - Period
     - 1,000
     - 1,000
   * - Gate clock earlier than the port register's clock
     - -180
     - -230
   * - Port register clock-to-output
     - -95
     - -95
   * - Gate enable setup (ICG at SS)
     - -60
     - -60
   * - Setup uncertainty
     - -30
     - -30
   * - Left for three gate levels and wire
     - 635
     - 585

The limits column takes the gate at 120 ps and the port register at the
350 ps insertion limit. Three gate levels at SS take about 80 ps, and the path
closes with a wide margin as long as the port register and the gate are no
more than a few tens of micrometres apart. Hold on the enable is met by the
same 180 ps the other way.

Path 2, tag count update
~~~~~~~~~~~~~~~~~~~~~~~~

The lookup stage reads the table and also compares each slot's tag with both
lanes of the beat ahead, so the update stage starts from registered hits. In
the update stage each lane selects the table's count or a forwarded one (or,
for the second lane, the first lane's result), checks the completion's byte
count and lower address against it, subtracts one or both lengths, and writes
the new count into the table entry and its forwarding register. Counts are
10 bits, because a read is at most 512 bytes.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - Plan (ps)
   * - Count select from registered hits (two levels)
     - 60
   * - Byte count and address check, accept
     - 100
   * - Write enable decode and fan-out to the ``NUM_TAGS`` entries
     - 150
   * - Wire in the reassembly region
     - 80
   * - Longest chain
     - 390
   * - Three-input subtract of 10-bit counts, beside the check (carry-save
       level and a 10-bit adder)
     - 200
   * - Margin against 840 ps
     - 450

The figures are planning estimates for SS, to be replaced by the timing of
the first synthesis.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The macros take 8,730 um2 (four of 16.72 x 84.0 um and two of 33.25 x
46.8 um). The plan estimated 9,500 um2 of standard cells with scan. The first
synthesis of the whole RTL replaced that estimate (*First synthesis count*
and *Tag count* under ``runs/``): at NUM_TAGS = 64 it gave 124,221 cells and
18,007 um2, and at NUM_TAGS = 32, the bound nearest the planned 50,000
instances, about 113,000 cells and 16,400 um2. Flops are a quarter of the
cells and half of the cell area. The floorplan sizes the core from the
netlist as the cells, the growth of each flop into a scan flop and the
macros over 50% utilization less the 0.22% of the core that the tap cells
take at a 25 um pitch. For the count of commit 62fd652 that is a 2:1 core of
330.5 x 165.2 um (*Floorplan, pins and power grid*). ``NUM_TAGS`` is now 38
(see Tag count).

The design counts about 130,000 cells and 31,000 flops, which is the
corrected planned size (130,152 cells at the fourth freeze, 128,459 cells and
31,285 flops in revision C's synthesis). The outline is sized so that the
routed layout, with its clock trees, port buffers, hold repair, spare cells
and taps, sits at 50%, and the die may take at most 69,000 um2. For revision
C the rule asks for slightly more than that goal allows, so the goal sets a
core of 364.176 x 181.980 um, on which the routed layout takes 49.71%
(*Floorplan, pins and power grid*).

The ring macros, 84 um high, then leave about 40 um above and below them, and
the write buffer macros, 46.8 um high, fit inside the 50 um band.

Throughput and ring
~~~~~~~~~~~~~~~~~~~

Both sides move 32 bytes per ns (256 bits at 1 GHz and 512 bits at 500 MHz).
A completion is limited to the 256-byte maximum payload. With a 3-DW header
starting on a 4-DW slot boundary it occupies 68 DW for 64 DW of data, 8.5
beats, so one beat a cycle gives a payload rate of 256 / 8.5 = 30.1 bytes per
ns. The ring's 16,384 bytes last 544 ns at that rate.

The round trip is counted from a read request's first beat on ``ctl_tx`` to
the first beat of its first completion on ``ctl_rx``. Every line of a read is
held from its reservation, at the placement of its MRd, until it is read out.
The plan counted 533 ns of line life for a 512-byte read, a margin of 11 ns
against the 544 ns. The measured terms below come from the
``+test=unaligned`` run (default seed) with a monitor added to a copy of the
testbench, once on the earlier RTL, which reserved the lines at the grant,
and once with the lines reserved at the placement.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Term
     - Plan (ns)
     - At the grant (ns)
     - At the placement (ns)
   * - Reservation to the MRd's first beat on ``ctl_tx`` (at most four
       cycles)
     - 4
     - 4.4
     - 3.0
   * - Round trip, as the controller model gives it
     - 500
     - 500
     - 500
   * - First completion waiting in the controller model's queue behind other
       completions
     - 0
     - 7.8
     - 4.2
   * - First completion to the line's read (tag check, the read's later
       completions, read-out in ring order)
     - 29
     - 20.7
     - 20.7
   * - Read to the free signal
     - 0
     - 1
     - 1
   * - Line life, mean over lines
     - 533 (541 unaligned)
     - 533.8
     - 528.9 (528.9 to 529.8 over seeds 1 to 5)

The target is full rate for 4 KB DMA reads, aligned or not, at a 500 ns
round trip.
An aligned transfer is eight reads of eight lines, and the ``+test=workload``
run measures 100.00% of clk_tl cycles on both ``ctl_rx`` and ``ctl_tx``.

An unaligned 4 KB transfer reserves 65 lines for 4,096 bytes, which arrive in
136.5 beats at full rate, so it uses 0.476 lines a ns. The ring carries it at
full rate only when

   0.476 x line life + idle lines <= 256

where idle lines are lines that have been freed and not yet reserved again.
With the reservation at the grant the run gave 0.476 x 533.8 + 6.8 = 260.9
lines, which allows 98.1% of full rate, and it measured 98.25% on
``ctl_rx`` (97.23% to 98.48% over simulator seeds 1 to 5). A read then took
its lines only when all of them were free and a TLP boundary was at most
four cycles away, and its lines lay idle meanwhile. The idle lines had these
causes (mean lines):

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Cause
     - Lines
   * - A read with its lines free waits for a place on ``ctl_tx`` behind the
       TLP under way (a 256-byte write is 8.5 beats)
     - 3.16
   * - Not enough free lines yet for the next read in order, which needs all
       of them (eight for a 512-byte read) while lines return one every 2 ns
     - 2.52
   * - Registered eligibility one cycle behind
     - 0.44
   * - No free tag
     - 0.30
   * - The grant cycle
     - 0.23
   * - Write queue pacing, grant spacing and no read command
     - 0.15
   * - Total
     - 6.80

With the reservation at the placement the MRd is granted as soon as the read
queue is empty and waits there, so the lines are reserved at the boundary
itself and counted free from the cycle of their read. The run gives 0.476 x
528.9 + 5.2 = 257.0 lines, which allows 99.6% of full rate, and it measures
99.77% on ``ctl_rx`` and 100.00% on ``ctl_tx`` (99.62% to 99.77% on
``ctl_rx`` over seeds 1 to 5), which meets the full-rate target of 99.5%. The idle lines are 1.7 while the read at the head
of the read queue lacks lines, 2.0 while it has them and waits for a TLP
boundary, and 1.5 while the queue is empty or the MRd is being placed.

The margin is thin. At 99.5% the ring needs 0.995 x 0.476 x 528.9 + 5.2 =
255.7 lines, 0.3 lines or about 0.6 ns of line life short of 256, and one
more cycle anywhere between the placement and the read costs about 0.5
lines. The free count's path from the read-out to the assembler therefore
stays unregistered. The equation is an estimate from mean terms: at the
longest seed's line life of 529.8 ns it allows 99.4%, while that seed
measured 99.62%, so the bench run, not the equation, decides. Of the 4.9 ns
that the placement saves, 3.6 ns is the controller model's queueing of a
read's first completion, which depends on the traffic. The table's line life
runs from the reservation to the free signal, although at the placement the
count takes a line back in the cycle of its read, one cycle earlier. The first
term of the at-grant column (4.4 ns) is above the four cycles that the RTL
asserted from the grant to the port; the monitor's cycle boundaries were not
compared with the assertion's, so that difference is not explained.

Short reads and reads that are not aligned to 64 bytes are slower, because
each costs whole lines and its partial words load one macro. The pacing keeps
them from losing data.

``ctl_tx`` uses the same two-slot beat format as ``ctl_rx``. A 256-byte write
with its 4-DW header takes 8.5 beats and a read request half a beat. A write
below 4 GB has a 3-DW header and, like a CplD, starts only in slot 0, so such
writes back to back take 9 beats each.

The sustained workload checks these figures at a 500 ns round trip. It prints
``FIGURE rx_beat_pct`` (the share of clk_tl cycles with a beat on ``ctl_rx``
in the measuring window), ``FIGURE tx_beat_pct`` (the same on ``ctl_tx``) and
``FIGURE read_rtt_ns`` (the shortest round trip that the controller model gave
a read in that window). The limits require both beat shares to be at least
99.5% and the round trip at least 500 ns.

Tag count
~~~~~~~~~

A tag is held from the grant to the end of the read's read-out, which
includes the wait in the read queue, about 545 ns with reads alone. Where DMA
writes share ``ctl_tx``, a read whose lines are free also waits for the end
of the write under way, up to 9 cycles for a 256-byte write with a 3-DW
header. An unaligned 4 KB transfer is nine reads in 136.5 ns at full rate, so
it keeps up to 9 x 554 / 136.5 = 36.5 tags busy. 37 tags are the smallest
count that does not limit it, and ``NUM_TAGS`` = 38 keeps one spare. The
rates below were measured on ``ctl_rx`` with reads alone in the unaligned
run of an earlier testbench (default seed), and the cells come from the tag
range sweep (*Tag count* under ``runs/``), which synthesized an earlier
RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``NUM_TAGS``
     - Cells
     - ``ctl_rx`` (%)
     - Limit
   * - 32
     - 118,458
     - 90.05
     - tags
   * - 35
     - not synthesized
     - 97.98
     - tags
   * - 36
     - 120,834
     - 99.77
     - ring
   * - 40, 96
     - 122,723 and 155,468
     - 99.77
     - ring

Going from 32 to 36 tags cost 2,376 cells in that sweep.

Other reads run at most at the lower of two bounds. The tags allow
``NUM_TAGS`` / tag life reads a ns, 0.069 at 38 tags. The ring allows
(256 - idle lines) / (lines per read x line life) reads a ns. Each read costs
whole lines, so the ring bound falls first for reads that are short or not
aligned to 64 bytes. For example, 452-byte reads at 64-byte aligned addresses
take 15 beats and eight lines each. The tags carry the 0.0667 reads a ns
that full rate needs, but with the line life and idle lines of the unaligned
run the ring allows about 89% of it. That figure is an estimate,
since line life depends on the traffic, and no run measures streams of short
reads.

Host writes
~~~~~~~~~~~

Host writes run at the full rate. A 256-byte write takes 8.5 beats on
``ctl_rx`` (68 DW with a 4-DW header, or 67 DW with a 3-DW header rounded up to
the slot) and four 64-byte words, 8 ns, on ``fab_m``, so ``fab_m`` is busy for
8 of every 8.5 ns of such a stream.

The stream is held only by the posted credits, so the credits must cover the
credit loop. A word's data credits are returned when it moves from the buffer
to an output register. From the ``ctl_rx`` beat that completes a word to its
credit return on ``ctl_rx_cr_pd`` takes four clk_tl cycles (parser register,
buffer write, move to the output register with the credit register, port
register). The controller can use the credit one or two cycles later, so the
loop is about six cycles. The controller needs all 16 credits of a 256-byte
write before it starts it. When write *k* starts, write *k* - 1 started 8.5
cycles earlier and has returned at most its first word, so up to 12 of its
credits are still out. 16 + 12 = 28 credits keep the stream going, and we
advertise 32 (512 bytes), which leaves about two cycles of margin on the loop.

The buffer must hold every word that the advertised credits can bring in while
``fab_m`` is stalled. Every write starts a new word, so a write with *c* data
credits outstanding holds at most ceiling(*c* / 4) words, and with 4 posted
header credits the buffer needs at most (32 + 3 x 4) / 4 = 11 words. The two
output registers are not covered by credits.

Host writes of fewer than 256 bytes are slower, because each is at least one
``fab_m`` packet of one clk_fab cycle, while two short writes can share a
``ctl_rx`` beat. With ``fab_m_tready`` high in only some cycles, ``fab_m``
limits the stream, and the queue moves a word in every cycle in which
``fab_m_tready`` is high once words are waiting.

Read data that is ready at a packet boundary waits at most for the host
write words that were queued when the mark was placed, and for one host read.
The posted credits bound those words. The four header credits allow at most
four writes in the buffer, the data credits at most 11 words, and the two
output registers add two words. With ``fab_m_tready`` high the wait is
therefore at most *W* + 2 words and one host read, where *W* is the smaller
of 4 x (words per write) and 11, plus up to four clk_fab cycles to place the
mark and to refresh the block after a read passes it. That is 18 clk_fab
cycles for 256-byte writes and 11 for writes of one word.

Write buffer bandwidth
~~~~~~~~~~~~~~~~~~~~~~

Each macro is single-ported and takes one access a cycle. On opposite phases
the two macros take one 32-byte write and give one 32-byte read in every
clk_tl cycle. The buffer moves 32 bytes per ns each way. ``fab_s`` brings at
most 64 bytes every 2 ns, also 32 bytes per ns, and ``ctl_tx`` carries at most
30.1 bytes per ns of write payload, and the buffer limits neither side. 4 KB
holds sixteen 256-byte payloads.

Clock targets
~~~~~~~~~~~~~

The spine runs about 110 um from the south entry to the northern gates, and
the matched branches give each gate the same electrical length. We plan
about 120 ps of arrival at the gates, against the 150 ps target, and about
300 ps of insertion to the sinks, against 350 ps. The 30 ps left at the gates
covers the gate enable paths, path 1 in particular, and the 50 ps left on
insertion covers the regional trees, which span up to about 135 x 40 um below
their gates. The early gate clock costs path 1 the 180 ps shown above. The
80 ps skew target applies across both clocks because the clk_tl to clk_fab
crossings are timed in one clk_tl period.

The NoC stages sit at both ends of the band, about 270 um apart, so the clk_noc
tree reaches the east strip across the whole block from its west entry and
the west sinks are delayed to match within 80 ps.

IR budget
~~~~~~~~~

Static IR drop is limited to 3% per rail at SS, taking 4 mW for each
``fakeram_256x128`` and 5 mW for each ``fakeram7_64x256``. At 0.63 V that is
18.9 mV on VDD and on VSS. The macros draw 6.3 mA each for the ring and 7.9 mA
each for the write buffer, 41 mA in all, through their M4 supply pins from
the M5 and M6 straps. The standard cells' share comes from the power analysis
with the sustained workload's activity.

In a hierarchy the limit is shared out between the levels, because the drops
of the levels add. The block is one level, so it takes its share as 3%
measured from its own supply pins, and the drop of the chip's grid above
those pins belongs to the top (see *Marias-BRG integration notes*).

Model checking
--------------

The tag and ring protocol and the reassembly pipeline are model-checked with
Murphi before their RTL is written, at the smallest sizes at which requests
collide. ``make model`` runs the models outside CI. *Marias-BRG model
checking* describes the models, their sizes, what they leave out, their
results and the planted faults, and gives each counterexample as a test for
the testbench. The rules that the models settled are part of this
specification, in Tags and credits, Ring and Error handling.

Revisions
---------

Revision A is the design of release 1.1. Revision B, release 1.2, changes
only the configuration port, as a metal-only change of revision A's layout.
Revision C is laid out anew from revision B's RTL with the faults below
mended, and ``rtl/`` holds it. Revisions A and B are built at release 1.2's
commit.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Revision
     - ``ID``
     - Differs from the next revision
   * - A
     - 0x4252_4701
     - ``apb_pprot`` is not read. Every write to ``CTRL``, ``REQUESTER_ID``
       and ``CPL_TIMEOUT`` is taken, and ``STATUS[3]`` reads 0.
   * - B
     - 0x4252_4702
     - ``fab_s_tready`` follows only the port's skid register, so the port
       takes up to two beats of a packet that cannot start (also while
       ``CTRL.enable`` is 0), and ``rst_fab_n`` clears them, complete packets
       included. A completion of 4033 to 4096 bytes with beats after its
       data holds ``fab_s`` for good. A write whose ``tlast`` comes on its
       first beat sends no first piece. A second fabric answer for a handle
       can reach the host in one clk_tl cycle after the first answer's last
       CplD is granted. MRd and MWr always use the 64-bit format. A counter
       holds the second event of a beat in a backlog of eight that drains
       only in cycles without events. ``rst_tl_n`` clears the counter
       snapshot while a read may load it. ``NUM_TAGS`` is 36.
   * - C
     - 0x4252_4703
     - as this specification and *Marias-BRG interface* describe

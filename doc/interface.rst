Marias-BRG interface
====================

``marias_brg`` has a controller interface on clk_tl, a fabric interface on
clk_fab, a NoC link on clk_noc and an APB4 configuration port on clk_apb.
Every signal is active high except the four resets. A beat on a valid and
ready pair moves at a rising edge of its clock at which both are high, and a
source never withdraws or changes a beat that it offers until the beat has
moved. The block's own sources keep that rule on ``ctl_tx`` and ``fab_m``.
The rules inside the block (ordering, tags, error handling, resets) are in
*Marias-BRG specification*.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_tl``
     - in
     - 1
     - 1.0 GHz, controller PLL
   * - ``clk_fab``
     - in
     - 1
     - 500 MHz from the same PLL, rising edges aligned with every other
       ``clk_tl`` rising edge
   * - ``clk_noc``
     - in
     - 1
     - 1.0 GHz, asynchronous
   * - ``clk_apb``
     - in
     - 1
     - 100 MHz, asynchronous
   * - ``rst_tl_n``, ``rst_fab_n``, ``rst_noc_n``, ``rst_apb_n``
     - in
     - 1 each
     - domain resets, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift, opens all clock gates
   * - ``scan_mode``
     - in
     - 1
     - each reset pin drives its domain's reset directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains, bits 10 to 0 on clk_tl, 13 to 11 on clk_fab, 14 on
       clk_noc, 15 on clk_apb

Controller, clk_tl
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ctl_rx_valid``
     - in
     - 1
     - beat valid. There is no ready, and each valid beat is taken.
   * - ``ctl_rx_data``
     - in
     - 256
     - DW *i* in bits [32\ *i* + 31 : 32\ *i*]. Slot 0 is DW 0 to 3, slot 1 is DW 4
       to 7.
   * - ``ctl_rx_sop``
     - in
     - 2
     - bit *k*: a TLP starts at DW 4\ *k*
   * - ``ctl_rx_eop``
     - in
     - 2
     - bit *k*: a TLP ends in slot *k*
   * - ``ctl_rx_eop_dw``
     - in
     - 4
     - bits [2\ *k* + 1 : 2\ *k*]: index (0 to 3) of the last DW within slot *k*,
       valid with ``ctl_rx_eop[k]``
   * - ``ctl_rx_cr_ph``
     - out
     - 1
     - returns one posted header credit
   * - ``ctl_rx_cr_pd``
     - out
     - 5
     - returns *N* posted data credits of 16 bytes, 0 to 16
   * - ``ctl_rx_cr_nph``
     - out
     - 1
     - returns one non-posted header credit
   * - ``ctl_tx_valid``
     - out
     - 1
     - beat valid
   * - ``ctl_tx_data``
     - out
     - 256
     - same layout as ``ctl_rx_data``
   * - ``ctl_tx_sop``, ``ctl_tx_eop``
     - out
     - 2 each
     - same meaning as on ``ctl_rx``
   * - ``ctl_tx_eop_dw``
     - out
     - 4
     - same meaning as on ``ctl_rx``
   * - ``ctl_tx_ready``
     - in
     - 1
     - the controller takes the beat at this edge
   * - ``ctl_tx_cr_ph``, ``ctl_tx_cr_nph``, ``ctl_tx_cr_ch``
     - in
     - 1 each
     - the link partner grants one posted, non-posted or completion header
       credit
   * - ``ctl_tx_cr_pd``, ``ctl_tx_cr_cd``
     - in
     - 6 each
     - the link partner grants *N* posted or completion data credits of 16
       bytes, 0 to 63

Fabric, clk_fab
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_s_tvalid``, ``fab_s_tready``
     - in, out
     - 1 each
     - beat handshake from the fabric
   * - ``fab_s_tdata``
     - in
     - 512
     - byte *i* in bits [8\ *i* + 7 : 8\ *i*]
   * - ``fab_s_tkeep``
     - in
     - 64
     - bit *i*: byte *i* is valid
   * - ``fab_s_tuser``
     - in
     - 128
     - descriptor, valid on the first beat of a packet
   * - ``fab_s_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``fab_s_np_credit``
     - out
     - 1
     - one DMA read command entry freed, a one-cycle pulse
   * - ``fab_m_tvalid``, ``fab_m_tready``
     - out, in
     - 1 each
     - beat handshake to the fabric
   * - ``fab_m_tdata``, ``fab_m_tkeep``
     - out
     - 512, 64
     - as on ``fab_s``
   * - ``fab_m_tuser``
     - out
     - 128
     - packet fields, repeated on each beat
   * - ``fab_m_tlast``
     - out
     - 1
     - last beat of a packet
   * - ``fab_m_np_credit``
     - in
     - 1
     - the fabric grants one host read slot, a one-cycle pulse
   * - ``fab_tl_active``
     - out
     - 1
     - neither the clk_tl side nor the clk_fab side is in reset

NoC, clk_noc
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``noc_w_in``
     - in
     - 288
     - eastbound link from the west neighbour
   * - ``noc_e_out``
     - out
     - 288
     - ``noc_w_in`` after exactly two clk_noc registers
   * - ``noc_e_in``
     - in
     - 288
     - westbound link from the east neighbour
   * - ``noc_w_out``
     - out
     - 288
     - ``noc_e_in`` after exactly two clk_noc registers

The link has no flow control, and the block passes all 288 bits unchanged.
Both stages of each direction clear to zero while ``rst_noc_n`` is asserted.

APB, clk_apb
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 transfer control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - bit 0 marks a privileged access, which alone may write ``CTRL``,
       ``REQUESTER_ID`` and ``CPL_TIMEOUT``. Bits 2 and 1 are not read.
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer ends at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - transfer ends in error, valid with ``apb_pready``

Controller interface
--------------------

Beats
~~~~~

A beat carries up to two TLPs. A TLP starts at a slot boundary (DW 0 or DW
4) and its DWs follow without gaps across beats. ``ctl_rx_valid`` may be low
between two beats of one TLP, and the TLP then goes on in the next valid
beat. After its last DW the rest of that slot is idle, so a second TLP can
start in slot 1 of the beat in which one ends in slot 0. The controller
passes on only well-formed TLPs, whose DWs from start to end are the header
and the Length field's data. The block does not check this, and its result
for a malformed TLP is undefined. Header DWs are
32-bit values in PCIe bit numbering (DW 0 bits 31 to 29 are Fmt, 28 to 24
Type, 22 to 20 TC, bit 14 EP, 9 to 0 the length in DW with 0 meaning 1024).
A data DW holds the byte at the lowest address in bits [7:0]. ``ctl_tx`` uses exactly the format of ``ctl_rx``.

The block handles these TLPs:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - TLP
     - Fmt, Type
     - Fields used
   * - MRd
     - 000 or 001, 00000
     - DW 1: Requester ID [31:16], Tag [15:8], Last BE [7:4], First BE [3:0].
       Address in DW 2 (3-DW) or DW 2 and 3 (4-DW), bits [1:0] zero.
   * - MWr
     - 010 or 011, 00000
     - as MRd
   * - Cpl
     - 000, 01010
     - DW 1: Completer ID [31:16], Status [15:13] (000 SC, 001 UR, 100 CA),
       BCM [12], Byte Count [11:0] (0 meaning 4096). DW 2: Requester ID
       [31:16], Tag [15:8], Lower Address [6:0].
   * - CplD
     - 010, 01010
     - as Cpl

Every other TLP on ``ctl_rx`` is dropped and counted in ``DROPPED_TLP``,
because the controller handles configuration, messages and I/O itself. A
poisoned host write (MWr with EP set) is dropped and counted in the same way.
The credits of a dropped TLP are returned at once:

* a message or a poisoned write returns a posted header and its data credits,
* MRdLk, I/O, configuration and atomic requests return a non-posted header,
* locked completions, reserved types and a TLP that begins with a prefix
  return nothing.

EP on a host MRd is ignored, and the Requester ID of a completion is not
checked.

Receive side
~~~~~~~~~~~~

A host MRd or MWr goes to the fabric on ``fab_m`` (see Fabric interface). A
completion goes to reassembly and is checked against its tag (see Where
requests meet). A zero-length request is one DW with both byte enables zero.
Host writes carry at most 64 DW of payload (Max_Payload_Size 256 bytes).

The controller advertises these receive credits for the block, which are
sized to its receive queues:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Credit
     - Advertised
     - Returned when
   * - Posted header
     - 4
     - the host write's last word has moved out of the receive buffer
   * - Posted data
     - 32 (512 bytes)
     - 4 as each 64-byte word of the write moves out of the receive buffer,
       and the rest of the write's data credits, the ceiling of (length in
       DW) / 4, with its last word
   * - Non-posted header
     - 8
     - the last completion for that host read has been granted for
       ``ctl_tx``
   * - Completion header and data
     - unlimited
     - never

Returns are registered outputs. Each of ``ctl_rx_cr_ph`` and
``ctl_rx_cr_nph`` returns one credit in each cycle in which it is high, and
``ctl_rx_cr_pd`` returns its value, at most 16, in each cycle. Receive
buffer words move out one a cycle, so two host writes that end in one beat
return their header credits in two cycles. Header credits that fall due
together, such as those of a host write and of dropped TLPs, are held and
returned one a cycle.

Transmit side
~~~~~~~~~~~~~

``ctl_tx_valid`` may be high whatever ``ctl_tx_ready`` does, and a beat with
valid stays unchanged until it is taken. The block sends these TLPs:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - TLP
     - Header
     - Fields
   * - MRd
     - 3-DW, Fmt 000 below 4 GB; 4-DW, Fmt 001 from 4 GB up
     - Requester ID from ``REQUESTER_ID``, tag 0 to ``NUM_TAGS`` - 1, TC 0, no
       attributes, 32-bit address in DW 2 below 4 GB, 64-bit address in DW 2
       and 3 from 4 GB up. A read is at most 512 bytes and does not
       cross a 512-byte or 4 KB boundary. A zero-length read is one DW with
       both byte enables zero.
   * - MWr
     - 3-DW, Fmt 010 below 4 GB; 4-DW, Fmt 011 from 4 GB up
     - Requester ID from ``REQUESTER_ID``, tag 0, TC 0, no attributes, address
       as for an MRd. A
       write is at most 256 bytes and does not cross a 256-byte or 4 KB
       boundary.
   * - CplD
     - 3-DW, Fmt 010
     - Completer ID from ``REQUESTER_ID``, Requester ID, tag, TC and
       attributes of the host read, status SC, BCM 0. A completion carries at
       most 256 bytes and ends at a 256-byte address boundary or at the end of
       the read. Byte Count is the count still to be sent including this TLP,
       and Lower Address the address bits [6:0] of its first byte. A
       zero-length host read gets one CplD of one DW with Byte Count 1 and
       data zero.
   * - Cpl
     - 3-DW, Fmt 000
     - as CplD, with UR or CA status and no data. A host read answered by the
       fabric with a non-SC status gets one Cpl with that status, and every
       host read lost by ``rst_fab_n`` gets one Cpl with CA.

The transmit credits are zero after ``rst_tl_n``, and each grant on
``ctl_tx_cr_*`` adds to them. The controller grants the link partner's
initial values as ordinary grants after the reset. A TLP is sent only when
its header credit and all its data credits are available. Data credits are
counted as PCIe counts them, the ceiling of (Length field in DW) / 4, which
for an unaligned TLP can be one more than the ceiling of its bytes / 16. An
MRd takes one non-posted header credit, an MWr one posted header credit and
its data credits, and a Cpl or CplD one completion header credit and its data
credits. A grant and a use in the same cycle both count. The link uses no
scaled flow control, so at most 127 header and 2047 data credits of each type
are granted and unused.

Idle DWs of a beat, the rest of a slot after a TLP's last DW, and the bytes
of the first and last payload DW outside the byte enables (for a CplD,
outside the span from the host read's first to its last enabled byte) are
zero.

Fabric interface
----------------

``fab_s``, from the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first beat of each packet carries a descriptor in ``fab_s_tuser``. The
other beats' ``tuser`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [1:0]
     - op: 0 DMA read command, 1 DMA write, 2 completion for a host read, 3
       reserved (the packet is dropped and counted in ``DROPPED_FAB``)
   * - [15:8]
     - transfer id of a read, echoed on ``fab_m``
   * - [28:16]
     - length in bytes, 0 to 4096 for a read, 1 to 4096 for a write and 0 to
       4096 for a completion
   * - [31:29]
     - completion status (op 2): 0 SC, 1 UR, 4 CA
   * - [95:32]
     - byte address (op 0 and 1). For op 2, bits [34:32] are the host read
       handle.
   * - others
     - 0

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Packet
     - Form
   * - Read command
     - One beat with ``tlast``. ``tdata`` and ``tkeep`` are ignored, and so
       are any further beats up to ``tlast``. Sent only against a read
       command credit.
   * - Write
     - The first byte in lane 0, 64 bytes a beat, ``tlast`` on beat
       ceiling(length / 64).
   * - Completion, SC
     - As a write, with the length and the bytes of the host read (``fab_m``
       kind 2), from its first requested byte on. A zero-length host read,
       shown with length 0, is answered with length 0, one beat with
       ``tkeep`` zero, and goes to the host as one CplD of one DW.
   * - Completion, UR or CA
     - One beat with ``tkeep`` zero.

The descriptor's length decides all TLPs, and ``fab_s_tkeep`` is not used.
Beats of a write or completion after beat ceiling(length / 64) are ignored up
to ``tlast``.

A read command may cross 4 KB boundaries. The block cuts it into reads of at
most 512 bytes at 512-byte address boundaries, and each read comes back as one
``fab_m`` packet. A write is cut into MWr TLPs at 256-byte address
boundaries. A completion is stored whole before its TLP starts. A write
is sent piece by piece as its data arrives (*Marias-BRG specification*,
Write buffer), and the 4 KB write buffer holds its pieces until they have
been sent.

After ``fab_tl_active`` rises the fabric holds 8 read command credits. It
sends a read command only against a credit, and ``fab_s_np_credit`` returns
one when the block frees the command's entry, after the command's last read
has been granted. DMA writes and completions need no credit, so a read
command does not hold up a write or a completion on ``fab_s``. When
``fab_tl_active`` falls all outstanding credits are void, and the count
restarts at 8 when it rises again.

``fab_s_tready`` is low at the start of a packet while ``CTRL.enable`` is 0,
or while the posted (4 writes) or the completion queue (8 completions) has no
free entry or the write buffer no free line, and inside a packet while the
write buffer has no free line for the next beat. A beat after beat
ceiling(length / 64) of a write or completion takes no line and is taken
whatever the room. The port counts the packets and beats in its own
registers as held, so ``fab_s_tready`` can be low while one or two lines are
free, and a beat every cycle needs three. The room reaches the port one
clk_fab edge after it is freed, and a write whose ``tlast`` comes early holds
``fab_s_tready`` low for one cycle after its last beat. ``CTRL.enable`` at 0
stops packet starts from the second clk_fab edge after the value takes effect
in clk_tl.

Packets that the block does not take as they are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Packet
     - Outcome
   * - op 3
     - dropped, counted in ``DROPPED_FAB``
   * - read command longer than 4096 bytes
     - dropped, its credit returned at once
   * - write of length 0 or longer than 4096 bytes
     - dropped whole
   * - write whose ``tlast`` comes before beat ceiling(length / 64)
     - its 256-byte pieces (the first up to the next 256-byte boundary)
       whose bytes have all arrived are sent as MWr TLPs, the rest is
       dropped, and nothing is counted; dropped whole if its first piece is
       not complete (*Marias-BRG specification*, Write buffer)
   * - completion with status UR
     - one Cpl with UR to the host
   * - completion with status CA or any other non-SC code, longer than 4096
       bytes, or whose ``tlast`` comes early
     - one Cpl with CA to the host
   * - completion for a handle that has no host read waiting for its answer
     - dropped, counted in ``DROPPED_FAB`` (see Where requests meet)

``fab_m``, to the fabric
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [1:0]
     - kind: 0 read data (the result of one read request), 1 host write, 2 host
       read
   * - [15:8]
     - transfer id (kind 0)
   * - [28:16]
     - length in bytes. Kind 0: the read request's length. Kind 1: bytes
       written, from the first to the last enabled byte. Kind 2: bytes
       requested.
   * - [31:29]
     - status: 0 OK, 1 UR, 2 CA, 3 time-out, 4 poisoned, 5 cut by
       ``rst_tl_n``
   * - [43:32]
     - offset of this read request within its transfer (kind 0)
   * - [95:32]
     - byte address of the first enabled or requested byte, or the DW address
       of a zero-length request (kinds 1 and 2)
   * - [98:96]
     - host read handle (kind 2), returned by the fabric in its completion
   * - others, and the fields of another kind
     - 0

``fab_m_tuser`` is the same on all beats of a packet, except that the status
is final on the ``tlast`` beat. Lanes with ``tkeep`` zero carry undefined
data.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Packet
     - Form
   * - Read data
     - One packet per read request, in request order. The data is rotated so
       that the first byte is in lane 0, 64 bytes a beat, ``tkeep``
       contiguous from lane 0. A poisoned read is delivered whole with status
       4. A zero-length read, and a read that ends with UR, CA or time-out, is
       one beat with ``tkeep`` zero.
   * - Host write
     - Lane *i* of the first beat holds the byte at (address & ~3) + *i*, and
       the following beats carry the next 64 bytes each. ``tkeep`` follows
       the TLP's byte enables. Status 0.
   * - Host read
     - One beat with ``tkeep`` zero. Sent only against a host read credit.
   * - Closed by ``rst_tl_n``
     - A read data or host write packet starts when the gearbox builds its
       first beat. Packets can start up to the clk_fab edge at which the
       clk_fab side sees the clk_tl reset, one clk_fab edge after the clk_tl
       side enters reset and so two or three clk_fab edges after
       ``rst_tl_n`` falls. A packet started by that edge whose ``tlast`` beat
       has not been built is cut. Its beats built by that edge are
       delivered, and exactly one closing beat follows, with ``tlast``,
       ``tkeep`` zero and the packet's tuser with status 5. No beat of the
       cut packet follows it, and no packet of any kind starts after that
       edge until the reset ends.

       The block holds at most two ``fab_m`` beats, one in the gearbox's
       stage register and one in the port register, and a beat built at
       that edge reaches the port behind the beats built before it, as
       ``fab_m_tready`` allows. Counting the clk_fab cycle that starts at
       that edge as cycle 0, at most two beats other than closing beats
       therefore appear on ``fab_m`` from cycle 0 on, the one on the port in
       cycle 0 and one behind it, or one if ``fab_m_tvalid`` is low in cycle
       0. None of them appears after a later cycle in which ``fab_m_tvalid``
       is low. The fabric sees at most the packets started by the time the
       reset reached clk_fab, the cut one closed by its status 5 beat, and
       nothing new until the reset ends. The closing beat waits for
       ``fab_m_tready`` like any beat, also past the end of the reset, and
       the next packet starts after it with a first beat of its own.

A host write is passed to ``fab_m`` word by word as it arrives on
``ctl_rx``, so its packet can start before its last bytes have reached the
block, and ``rst_tl_n`` can then cut it. The fabric must therefore hold a
host write until its ``tlast`` beat and execute it only if that beat
carries status 0. A packet whose ``tlast`` beat carries status 5 must be
discarded whole, with no byte of a host write written, and read data closed
this way is discarded likewise. The block counts nothing for such a packet,
since its counters clear on ``rst_tl_n``.

The block holds no host read credits after ``rst_fab_n``. Each pulse on
``fab_m_np_credit`` grants one, and each host read sent uses one. The fabric
never has more than 8 credits granted and unused. ``rst_tl_n`` keeps the host
read credits. Host writes and read data pass a host read that waits for
credit.

``fab_tl_active`` is a clk_fab register. It is low while the clk_fab side
or the clk_tl side is in reset, and its fall tells the fabric that all
transfers outstanding on either stream are lost, a beat taken at the edge
where it falls included. It falls at the same edge as ``fab_s_tready``, and
both rise together unless the rule above holds ``fab_s_tready`` low (see
Resets at the ports).

Configuration registers
-----------------------

The registers are 32 bits wide at byte offsets on APB4. A register access
ends in its first access cycle, with no wait state, and so does every access
that ends with ``apb_pslverr``. A counter read waits, with ``apb_pready``
low, while a snapshot of the counter crosses into clk_tl and back, about four
clk_apb cycles. ``apb_pstrb`` selects the bytes written. Fields not listed
read as zero and ignore writes. The three configuration registers, marked
RWP, can be read by any access but written only by a privileged one, with
``apb_pprot[0]`` at 1. The outcome of each access is given in the table
after the register map.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 14 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4252_4703
     - [7:0] revision, 0x03 for revision C, 0x02 for revision B and 0x01 for
       revision A.
       [31:8] 0x42_5247.
   * - 0x004
     - ``CTRL``
     - RWP
     - 0x0000_0001
     - [0] enable. At 0 the block takes no new ``fab_s`` packet. Packets
       already taken, and the reads of commands already taken, go on.
   * - 0x008
     - ``REQUESTER_ID``
     - RWP
     - 0x0000_0000
     - [15:0] Requester ID of MRd and MWr, and Completer ID of completions
   * - 0x00C
     - ``CPL_TIMEOUT``
     - RWP
     - 0x0000_0F42
     - [15:0] completion time-out in ticks of 256 clk_tl cycles (0x0F42 is
       3,906 ticks, about 1 ms), timed as *Marias-BRG specification* (Error
       handling) gives. 0 disables the time-out.
   * - 0x010
     - ``STATUS``
     - RO
     - see text
     - [0] clk_tl side out of reset, [1] clk_fab side out of reset, [2] a
       configuration copy is owed or not yet acknowledged, [3] a write was
       refused since the last ``STATUS`` read that returned this bit
   * - 0x020
     - ``UNEXPECTED_CPL``
     - RO
     - 0
     - [15:0] completions dropped as unexpected
   * - 0x024
     - ``TIMEOUTS``
     - RO
     - 0
     - [15:0] reads ended by time-out
   * - 0x028
     - ``UR_CPL``
     - RO
     - 0
     - [15:0] reads ended by a UR completion
   * - 0x02C
     - ``CA_CPL``
     - RO
     - 0
     - [15:0] reads ended by a completion with CA or another status that is
       neither SC nor UR
   * - 0x030
     - ``POISONED_CPL``
     - RO
     - 0
     - [15:0] successful completions with EP set that were taken
   * - 0x034
     - ``DROPPED_TLP``
     - RO
     - 0
     - [15:0] ``ctl_rx`` TLPs dropped for their type or because they are
       poisoned host writes
   * - 0x038
     - ``DROPPED_FAB``
     - RO
     - 0
     - [15:0] ``fab_s`` packets dropped for op 3, as the rest of a packet
       interrupted by ``rst_tl_n``, as a packet offered while
       ``fab_tl_active`` was low (these three counted when the packet's
       ``tlast`` is taken), or as a completion for a handle that has no host
       read waiting for its answer
   * - 0x03C
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - [31:0]

The access decides the outcome as follows. An offset that is not a
multiple of four is unmapped, whichever register its word holds.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Access
     - ``apb_pslverr``
     - Effect
   * - Read of ``ID``, ``CTRL``, ``REQUESTER_ID``, ``CPL_TIMEOUT``,
       ``STATUS`` or ``SCRATCH``, any ``apb_pprot``
     - 0
     - returns the register. A ``STATUS`` read clears ``STATUS[3]``.
   * - Read of a counter, any ``apb_pprot``
     - 0
     - returns the count after its wait states. While the clk_tl side is in
       reset it ends with ``apb_pslverr`` and data 0 instead (see Where
       requests meet).
   * - Write to ``SCRATCH``, any ``apb_pprot``
     - 0
     - the strobed bytes are written
   * - Write to ``CTRL``, ``REQUESTER_ID`` or ``CPL_TIMEOUT`` with
       ``apb_pprot[0]`` at 1
     - 0
     - the strobed bytes of the register's fields are written, and a
       configuration copy into clk_tl follows, also when no strobe is set
   * - Write to ``CTRL``, ``REQUESTER_ID`` or ``CPL_TIMEOUT`` with
       ``apb_pprot[0]`` at 0, whatever its strobes (a refused write)
     - 1
     - no register changes and no configuration copy starts.
       ``STATUS[3]`` is set.
   * - Write to ``ID``, ``STATUS`` or a counter, any ``apb_pprot``
     - 1
     - none
   * - Read or write of an unmapped offset, any ``apb_pprot``
     - 1
     - none, and a read returns 0

Revision A takes every write to the RWP registers as a privileged one and
has no ``STATUS[3]`` (*Marias-BRG specification*, Revisions). Every other
outcome in the table is the same in both revisions.

``STATUS`` bits 0 and 1 are seen through a two-flop synchronizer on
clk_apb, so they follow a reset by two to three clk_apb cycles. Bit 2 is 1
after ``rst_apb_n`` until the configuration copy that follows it has been
acknowledged.

``STATUS[3]`` is set at the clk_apb edge that registers the refused write's
response, which is the end of its setup phase, so every ``STATUS`` read after
that write returns 1 until one of them has returned it. That read clears the
bit at the edge that registers its own response, and the next ``STATUS``
read returns 0 unless a write has been refused in between. Other accesses,
including reads of 0x011 to 0x013, privileged writes and further refused
writes, leave the bit set. ``rst_apb_n`` clears it, through its
synchronizer, together with the registers. ``rst_tl_n`` and ``rst_fab_n``
leave it as it is.

The counters saturate at 0xFFFF. They live in clk_tl, keep their values
through ``rst_apb_n`` and clear on ``rst_tl_n``. Each counter adds every
event of its kind in the cycle in which it is raised, two when both TLPs of a
beat raise one, so no event is lost before the counter saturates.

``CTRL``, ``REQUESTER_ID`` and ``CPL_TIMEOUT`` are copied into clk_tl by a
four-phase handshake after each privileged write to any of them, after
``rst_apb_n``, and when the APB side sees the clk_tl side leave reset. The
new values take effect in clk_tl about 13 ns after the write's setup phase
when no copy is in flight, and about five clk_apb cycles later when one is. The clk_tl copy
keeps its values through ``rst_tl_n``, so the first TLP after that reset
already carries the programmed Requester ID, and ``rst_apb_n`` returns it to
the reset values within two clk_tl cycles of the APB side's own reset.

Resets at the ports
-------------------

Each reset pin is asynchronous. Inside the block a domain enters reset at the
second edge of its clock that samples the pin low, and leaves it at the second
edge that samples the pin high. With the pin's phase against the clock, that
is two or three edges after the pin moves. The ports of a domain take
transfers from the cycle after the edge at which the domain leaves reset:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Ports
   * - ``rst_tl_n``
     - ``ctl_rx`` beats and ``ctl_tx_cr_*`` grants are taken from the first
       clk_tl cycle after the domain leaves reset, and lost before it.
       ``ctl_rx_cr_*`` and ``ctl_tx_valid`` stay low until then. ``fab_s``
       follows ``fab_s_tready`` and ``fab_tl_active``, which rise one clk_fab
       cycle after the clk_fab side has seen the clk_tl side leave reset. A
       ``fab_s`` packet whose first beat is offered at a clk_fab edge at which
       ``fab_tl_active`` is low is dropped up to its ``tlast`` once
       ``fab_s_tready`` rises, and counted in ``DROPPED_FAB``. A packet
       offered during a clk_fab reset or in the first clk_fab cycle after it
       is taken as usual only when ``fab_tl_active`` is low because of the
       clk_fab reset alone, that is when the clk_tl side was out of reset
       from the clk_fab edge at which the clk_fab side entered reset until
       ``fab_tl_active`` rises again. When a clk_tl reset overlaps the
       clk_fab reset, lies wholly inside it or holds it wholly inside, a
       packet whose first beat is offered at any time while
       ``fab_tl_active`` is low is dropped up to its ``tlast`` after both
       resets and counted in ``DROPPED_FAB``, and the next packet is taken
       as usual. Near the boundaries between these cases the outcome may go
       either way (the window is given in *Marias-BRG specification*,
       Overlapping resets).
   * - ``rst_fab_n``
     - ``fab_s_tready`` rises, unless the ``fab_s`` rule holds it low, and
       ``fab_m_np_credit`` pulses are counted from the first clk_fab cycle
       after the domain leaves reset.
       ``fab_m_tvalid`` and ``fab_s_np_credit`` stay low until then.
   * - ``rst_noc_n``
     - ``noc_w_in`` and ``noc_e_in`` are taken from the first clk_noc cycle
       after the domain leaves reset, and both outputs are zero until the
       first flit has passed both stages.
   * - ``rst_apb_n``
     - a transfer may start as soon as the pin rises. One whose setup phase
       falls while the domain is still in reset is decoded in its access phase
       and ends with wait states.

A beat or grant that arrives between the fall of a pin and the edge at which
the domain enters reset may be taken, and is then lost with the rest of the
domain's state.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Case
     - Outcome
   * - One tag
     - completion for a tag with no open read (free, or at or above
       ``NUM_TAGS``)
     - dropped as unexpected, counted, nothing on ``fab_m``
   * - One tag
     - completion for a tag in its quarantine after a time-out
     - dropped as unexpected and counted
   * - One tag
     - successful completion whose byte count, lower address or shape does
       not fit the open read
     - dropped as unexpected and counted. The read ends at its time-out.
   * - One tag
     - late completion of a timed-out read after the tag has been allocated
       again
     - checked against the new read like any completion. If its byte count
       and lower address fit the new read it is taken as that read's data,
       because the two cannot be told apart.
   * - One tag
     - two completions for one tag in one beat
     - both are applied in order, and the count drops by both lengths
   * - One tag
     - completion and time-out at once
     - a time-out is not taken while a completion for the tag is in the tag
       check. The completion is applied, and the read times out later only
       if it is still open.
   * - One ring line
     - write of a completion and read-out of the same line
     - a line is read only after every write of its read's data to that line
       has reached the macro, and a line is reserved again only after it has
       been read out
   * - One write buffer line
     - ``fab_s`` data and ``ctl_tx`` read-out
     - a line is written again only after the TLP that reads it has been read
       out, and lines are freed in order
   * - One credit
     - grant and use in the same cycle
     - both count
   * - One credit
     - ``fab_s_np_credit`` pulse and a new read command in the same cycle
     - the command uses a credit that the fabric held before the pulse
   * - APB access
     - during ``rst_apb_n``
     - ``apb_pready`` stays low, and the access ends after the reset. A
       write decoded in its access phase this way is refused or taken by the
       same rule as any other, and a refused one sets ``STATUS[3]``.
   * - APB access
     - during ``rst_tl_n``
     - a counter read that starts while the APB side sees the clk_tl side in
       reset, or during which it sees a clk_tl reset, ends at once with
       ``apb_pslverr`` and data 0. Other registers are accessed as usual, and
       a privileged write is copied into clk_tl after the reset ends. A
       refused write is refused as at any other time.
   * - Configuration copy
     - a refused write while a copy is owed or in flight
     - the copy goes on with the values that it holds, and the refused
       write neither changes them nor starts another copy
   * - Configuration registers
     - a refused write followed at once by a privileged write, to the same
       register or another
     - each is decided by its own ``apb_pprot[0]``. The refused write
       changes nothing and sets ``STATUS[3]``, and the privileged write is
       taken and copied into clk_tl as usual.
   * - APB access
     - in the first cycle after ``rst_tl_n`` ends
     - until ``STATUS[0]`` reads 1 a counter read may still end with
       ``apb_pslverr`` and data 0. After that it returns the count, 0.
   * - One fabric address
     - host write, and DMA read data for the same address
     - a host write that arrived on ``ctl_rx`` before the read's last
       completion goes out on ``fab_m`` before the read's packet. For a host
       write that arrived later the order is free, but later writes delay the
       read's packet only by the writes queued when it was ready (see
       *Marias-BRG specification*, Host writes).
   * - One fabric address
     - host write and host read
     - a host read never passes an earlier host write. A host write may pass
       a host read that waits for credit.
   * - ``fab_m`` packet boundary
     - host read with credit and DMA read data both ready
     - they take turns, and read data may pass a host read that arrived
       before its last completion. Read data takes its turn only when no host
       write that arrived before its last completion is still queued.
   * - One host address
     - DMA write, then DMA read on ``fab_s``
     - the MRd goes out after the MWr, so the read returns the written data
   * - One host address
     - DMA read, then DMA write on ``fab_s``
     - the order is free, because a write may pass a read that waits for ring
       lines or credit
   * - One host address
     - DMA write, then a completion for a host read on ``fab_s``
     - the completion goes out after the write
   * - ``fab_s`` stream
     - a packet whose first beat is offered while ``fab_tl_active`` is low
       after a clk_tl reset, none of whose beats was taken before the reset
     - dropped up to its ``tlast`` after the reset and counted in
       ``DROPPED_FAB``. The next packet is taken as usual.
   * - One host read
     - ``rst_fab_n`` while the host read waits in the gearbox or in the
       ``fab_m`` port registers, not yet taken by the fabric
     - answered with one Cpl with CA, or kept queued and sent on ``fab_m``
       after the reset (which of the two is given in *Marias-BRG
       specification*, Resets). It never gets both, and never neither.
   * - One handle
     - ``rst_fab_n`` while the fabric's completion for a host read is on
       ``fab_s``
     - a completion whose last beat was taken before the reset is sent.
       Otherwise the partial packet is dropped and the host read gets one Cpl
       with CA. A host read never gets both.
   * - One handle
     - two fabric completions for one host read handle
     - a completion for a handle that has no host read waiting for its answer
       (free, or already answered or being answered) is dropped and counted in
       ``DROPPED_FAB``. If the handle has been allocated to a new host read,
       the completion is taken as that read's answer.
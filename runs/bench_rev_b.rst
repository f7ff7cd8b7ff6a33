Testbench of revision B
=======================

Revision B's testbench is the testbench of ``tb/`` with ``eco/rev_b/tb.patch``
applied by ``make rev-b-sources``. The patch adds a model of the configuration
registers to the model file, and the APB master holds every access of every
run to it (``apb_pslverr``, and the read data in the bits that the model
decides, ``STATUS[3]`` among them). A configuration write that a run makes
without naming ``apb_pprot`` is privileged, with bits 2 and 1 random, and
every other access keeps a random ``apb_pprot``. Ten cases check the rules of
*Marias-BRG specification*, Configuration port. The sign-off allows twelve
bench runs and revision A already has twelve, so the cases run at the end of
the ``apb`` run, and ``design.json`` is not changed. ``+test=privilege`` runs
them alone, and ``+case=NAME`` picks one.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Checks
   * - ``refuse_ctrl``
     - four refused writes of ``CTRL.enable`` = 0 (strobes 1111, 0001, 1110,
       0000, each with another ``apb_pprot`` of bit 0 clear): PSLVERR,
       ``STATUS`` 0xB read at once (flag set, no copy owed), ``CTRL`` reads 1,
       and a DMA read still goes out, so the clk_tl copy kept enable at 1
   * - ``refuse_requester_id``
     - the same for ``REQUESTER_ID`` over a programmed 0x1234 (strobes 1111,
       0001, 0010, 0000), then a DMA read, a DMA write and a host read whose
       MRd, MWr and CplD must carry 0x1234
   * - ``refuse_cpl_timeout``
     - the same for ``CPL_TIMEOUT`` = 1, then a read whose completion comes
       1,500 cycles late must end without a time-out
   * - ``privileged``
     - writes to the three registers with each of the eight ``apb_pprot``
       values: taken with bit 0 set and refused with it clear, read back and
       checked in ``STATUS`` at once; TLPs after the writes with 001 and 110;
       ``CTRL.enable`` off with 001 stops a read and on with 011 lets it go;
       ``CPL_TIMEOUT`` = 2 with 101 times out a lost completion
   * - ``flag``
     - ``STATUS[3]`` set and read at once; held over 300 cycles and over
       ``SCRATCH``, ``ID``, counter and ``CTRL`` reads, writes to ``STATUS``,
       ``ID``, a counter and 0x044, reads of 0x011 to 0x013 and a privileged
       write; cleared by the read that returns it; two refusals cleared by
       one read; ``STATUS`` reads with ``apb_pprot[0]`` at 0 and at 1
   * - ``flag_resets``
     - the flag kept through ``rst_tl_n`` (32 cycles) and ``rst_fab_n``
       (16 cycles), cleared by ``rst_apb_n`` (8 cycles), and a refused write
       as the first access after ``rst_apb_n``, with the TLPs after it
   * - ``other_offsets``
     - ``SCRATCH`` writes (with and without all strobes) and reads, ``ID`` and
       counter reads, and writes to a counter, 0x005, 0x00A and 0x040, under
       each ``apb_pprot`` value, after which ``STATUS[3]`` must still be 0;
       then a refused write that leaves ``SCRATCH`` and the counters alone
       and sets the flag
   * - ``id``
     - ``ID`` reads 0x4252_4702 under each ``apb_pprot`` value, and writes to
       it end with PSLVERR and set no flag
   * - ``in_flight``
     - refused writes to all three registers right behind a privileged
       ``REQUESTER_ID`` write whose copy is in flight, and two refused writes
       while the clk_tl side is in reset, each followed by TLPs that must
       carry the privileged value
   * - ``refuse_then_privileged``
     - a refused write followed at once by a privileged one, to the same
       register (``REQUESTER_ID``) and to another (``CTRL``, then
       ``CPL_TIMEOUT``), with ``STATUS`` 0xF read at once and TLPs after
       each pair

Runs on three RTLs
------------------

Each case ran alone (``+test=privilege +case=NAME +period_ns=1``, simulator
seed 1) on three builds of the patched testbench, made with the sign-off's
bench options in a scratch folder: revision B (``build/rev_b/src/rtl``),
revision A (``rtl/``, unpatched), and a copy of revision B whose top passes
``apb_pprot[1]`` to ``apb_privileged`` in place of bit 0. The copy was made by
hand in the build folder and is not committed.

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Case
     - Revision B
     - Revision A
     - ``apb_pprot[1]`` copy
   * - ``refuse_ctrl``
     - pass
     - fail: PSLVERR, read-back, ``STATUS``, the read never goes out
     - fail: PSLVERR, read-back, ``STATUS`` (``apb_pprot`` 010 and 110
       taken), the read never goes out
   * - ``refuse_requester_id``
     - pass
     - fail: PSLVERR, read-back, ``STATUS``, MWr with ID 0xBEEF
     - fail: PSLVERR, read-back, MWr with ID 0x00EF
   * - ``refuse_cpl_timeout``
     - pass
     - fail: PSLVERR, read-back, ``STATUS``, the late read times out
       (``fab_m`` status 3)
     - fail: PSLVERR, read-back, ``STATUS``
   * - ``privileged``
     - pass
     - fail: PSLVERR, read-back, ``STATUS``, MWr with a refused ID
     - fail: PSLVERR (``apb_pprot`` 001 refused, 010 taken), read-back,
       TLP IDs, ``CTRL`` and ``CPL_TIMEOUT`` effects
   * - ``flag``
     - pass
     - fail: PSLVERR, ``STATUS[3]`` never 1
     - fail: PSLVERR, ``STATUS``
   * - ``flag_resets``
     - pass
     - fail: PSLVERR, ``STATUS[3]``, MWr with ID 0x9999 after ``rst_apb_n``
     - fail: PSLVERR, ``STATUS``
   * - ``other_offsets``
     - pass
     - fail: ``ID`` reads 0x4252_4701, the refused write taken
     - pass
   * - ``id``
     - pass
     - fail: ``ID`` reads 0x4252_4701
     - pass
   * - ``in_flight``
     - pass
     - fail: PSLVERR, read-back, ``STATUS``, the reads never go out
     - fail: PSLVERR, read-back, TLP IDs
   * - ``refuse_then_privileged``
     - pass
     - fail: PSLVERR, read-back, ``STATUS``, reads never go out
     - fail: PSLVERR, ``STATUS``

Every case fails on revision A. The ``SCRATCH`` and counter checks of
``other_offsets`` are the same in both revisions, so that case fails there
only through ``ID`` and its refused write. ``other_offsets`` and ``id``
write no configuration register with ``apb_pprot[0]`` at 1, and pass on the
``apb_pprot[1]`` copy, as expected. The whole ``apb`` run, privilege cases
included, passes on revision B at 27.6 us of simulated time.

First sign-off run and the ``reset_tl`` miss
--------------------------------------------

The first run on revision B used the ten cases above and the check of
``fab_m`` after ``rst_tl_n`` as revision A had it. ``make rev-b-sources``,
then ``signoff run`` with an uncommitted copy of ``signoff/marias_brg.toml``
whose design is ``build/rev_b/design.json``, with ``-j 4``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Lines from the report
   * - lock, design
     - pass
     - design 14 of 14
   * - bench
     - fail
     - 17 of 18 items passed. ``fail run/test=reset_tl: ERROR at 7312.400 ns:
       fab_m read xfer 16 offset 512 started after rst_tl_n took effect``.
       Every other run passes. Workload figures unchanged, unaligned
       ``ctl_rx`` 99.67% (99.77% on revision A).
   * - coverage
     - error
     - ``run test=reset_tl of marias_brg_tb does not pass``
   * - mutants
     - error
     - ``with no mutant on, run test=reset_tl of marias_brg_tb does not pass``

The ``reset_tl`` failure did not come from revision B's RTL or from the
privilege cases. Revision A's bench draws a random ``apb_pprot`` for each
access, but revision A reads no bit of it, and the simulator then removes
the draw, so the draw never took a number from the random stream. In
revision B ``apb_pprot[0]`` is read, the draw stays, and every later random
number of a run moves. The ``reset_tl`` run then meets a case that the
release stream never made. The same error, at the same time, was seen in
three scratch builds:

* revision A's bench, unchanged, on revision B's RTL,
* revision A's bench with only the privileged configuration write added to
  the master, on revision A's RTL,
* revision B's bench on revision A's RTL.

The case was traced in a scratch copy of revision B's bench, with a monitor
that prints the ``fab_m`` port, the gearbox's stage register and packet
state, and both views of the clk_tl reset in every clk_fab cycle. Cycles are
the bench's clk_fab count, and the cycle of the pin's fall is the check's
``tl_assert_fab_cycle``:

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - clk_fab cycle
     - From (ns)
     - After the pin
     - Seen
   * - 3647
     - 7,292.5
     - 0
     - ``rst_tl_n`` falls at 7,292.6 ns. The port holds a middle beat of
       transfer 16, offset 0, with ``fab_m_tready`` low, and the stage holds
       its ``tlast`` beat.
   * - 3648
     - 7,294.5
     - 1
     - The clk_tl side enters reset at the clk_tl edge of 7,294.5 ns. Its
       clk_fab copy (``tl_rst_fab``) is still low, and the gearbox chooses
       the first beat of offset 512 as a new packet.
   * - 3649
     - 7,296.5
     - 2
     - ``tl_rst_fab`` rises. At the same edge the stage register takes the
       first beat of offset 512 (``pkt_open`` set) and the port register
       takes the ``tlast`` beat of offset 0.
   * - 3649 to 3653
     - 7,296.5
     - 2 to 6
     - ``fab_m_tready`` low. ``pkt_cut`` is set from 3650.
   * - 3654
     - 7,306.5
     - 7
     - The ``tlast`` beat of offset 0 is taken.
   * - 3655
     - 7,308.5
     - 8
     - ``fab_m_tvalid`` first high with the first beat of offset 512
       (status 0, ``tkeep`` all ones). This is also the last cycle of the
       check's allowance, ``tl_assert_fab_cycle`` + ``SYNC_CYCLES`` + 2.
   * - 3656
     - 7,310.5
     - 9
     - That beat is taken, and the check fails (reported at 7,312.4 ns).
   * - 3657
     - 7,312.5
     - 10
     - The closing beat (status 5, ``tkeep`` zero, ``tlast``) is taken.

The trace is the same on revision A's RTL. To see what sets the cycle of
the offer, the scratch bench also held ``fab_m_tready`` low in chosen
cycles, without drawing from the random stream:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - ``fab_m_tready`` also held low in
     - First beat of offset 512 offered in
     - ``reset_tl`` run
   * - no cycle (the run as it is)
     - 3655, 8 cycles after the pin
     - fails at 7,312.4 ns
   * - 3654
     - 3657, 10 cycles after the pin
     - fails at 7,314.4 ns
   * - 3654 to 3670
     - 3673, 26 cycles after the pin, after ``rst_tl_n`` rose in 3663
     - passes

The first beat of offset 512 was not offered before the reset took effect.
It was built at the clk_fab edge at which the clk_fab side saw the reset,
waited in the stage register behind the port register, and reached
``fab_m`` in the last cycle of the old check's allowance
(``tl_assert_fab_cycle`` + ``SYNC_CYCLES`` + 2, judged at the take). That
cycle is set by ``fab_m_tready`` and not by the reset. The interface then
closed a packet "whose first beat has been offered", while *Marias-BRG
specification* (Resets) closes "an open ``fab_m`` packet" and sends "the
beats already built", and the RTL follows the specification, with a packet
open once its first beat is in the stage register. The third probe also
showed a weakness of the old check: it ran only while the bench held
``rst_tl_n`` low, so a read cut by the reset whose first beat came after
the pin rose passed unseen.

To see what the new cases added while that stood, coverage and mutants were
also run from a second uncommitted copy of the design description that
leaves ``+test=reset_tl`` out. These figures are lower bounds for the whole
bench, since a run left out can only lose covered points and caught
mutants:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Revision B, eleven runs
     - Release 1.1 (``release_1_4``), twelve runs
   * - coverage, lines
     - 100% (2,512 of 2,512)
     - 100%
   * - coverage, branches
     - 99.9% (987 of 988, ``brg_rx_parser.sv:395``)
     - 99.9%
   * - mutants, all modules
     - 25 of 30 (bar 26), fails
     - 27 of 30
   * - mutants, control logic
     - 17 of 20 (bar 14)
     - 17 of 20

The eleven runs missed the bar over all modules by one mutant, with
survivors 0 (``u_split.avail_cplh``, the completion header credit count)
and 13 (``has_line`` of the second write queue in reassembly) besides the
six that ``runs/mutants.rst`` answers.

Decision
--------

The RTL stays as it is, because release 1.1 is in silicon form and revision
B changes only the configuration port, in metal. The interface was
corrected to the specification's rule, which the RTL follows: a read data or
host write packet starts when the gearbox builds its first beat, which can
happen up to the clk_fab edge at which the clk_fab side sees the reset, two
or three clk_fab edges after ``rst_tl_n`` falls. Such a packet is delivered
and closed like one already offered, and no packet starts after that edge
until the reset ends (*Marias-BRG interface*, ``fab_m``, row Closed by
``rst_tl_n``).

The check after ``rst_tl_n``
----------------------------

By that edge every beat except a closing beat has been built, and the
built beats wait in the port register and the gearbox's stage register,
which take a beat from the stage whenever the port is empty or taken. The
check in ``fab_sample`` (``fm_tl_judge``) follows this at the port, with no
allowance that depends on ``fab_m_tready``:

* It starts at clk_fab cycle ``tl_assert_fab_cycle`` + 3, the latest edge at
  which the specification lets the clk_fab side see the reset.
* In that cycle two beats may still come if ``fab_m_tvalid`` is high (the
  one on the port and one in the stage), and one if it is low.
* Each new beat offered from then on, other than a beat with status 5, uses
  one. A later cycle with ``fab_m_tvalid`` low leaves none.
* A beat offered with none left fails (``fab_m first beat ... built after
  rst_tl_n reached clk_fab``, or ``later beat`` for a beat inside a packet).
* It is judged of every packet kind, through the reset and until the third
  clk_fab cycle after the pin rises. The clk_fab side sees the reset's end
  two edges after the pin at the earliest, and a beat built after that is
  on the port from the fourth cycle.

It replaces the old check, which judged only first beats of reads cut by the
reset, at the take, more than ``SYNC_CYCLES`` + 2 = 8 clk_fab cycles after
the pin and only while the pin was low. That bound was not tight: a beat
built up to six edges after the reset had reached clk_fab either reached
the port within it or sat behind a stalled port, so it passed. The new
bound is tight to one edge. The bench drives the pin just after a clk_tl
edge, so in simulation the clk_fab side always sees the reset at the second
edge, and a beat built at the third cannot be told from the pin phase that
the specification allows.

The sweep of ``rst_tl_n`` over open packets met no packet start near the
edge, so the ``reset_tl`` run got a case at its end. Eight times, twelve
64-byte reads wait for ``fab_m_tready`` and then leave as one-beat packets
back to back, and ``rst_tl_n`` falls 4 to 7 clk_tl cycles after
``fab_m_tready`` rises, with ``fab_m_tready`` always high in the first four
steps and high in every other cycle in the last four. Each step drains and
checks the counters. The ``reset_tl`` run now ends at 24.4 us.

The check on bad copies
-----------------------

Copies of revision B's RTL in a scratch folder, never committed, feed the
gearbox a copy of ``tl_rst_fab`` delayed by one, two or four clk_fab edges,
so that it starts packets and builds beats after the clk_fab side has seen
the reset. A monitor in each copy printed every packet start in that
window. The scratch bench is ``eco/rev_b/tb.patch`` with the trace monitor
of the earlier investigation, run with simulator seed 1:

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - RTL
     - Packet starts after the clk_fab side saw the reset
     - ``reset_tl``
     - First errors
   * - revision B
     - none
     - pass
     -
   * - one edge late
     - 8, each at the third edge after the pin
     - pass
     - none, as the bound above allows
   * - two edges late
     - 13
     - fail, 10 errors
     - ``later beat of kind 0 (xfer 0 offset 512 ...)`` at 438.4 ns, and
       three more in the first sweep; ``first beat of kind 0 (xfer 38
       offset 0 ...)`` at 14,758.4 ns and three more in the new case
   * - four edges late
     - 22
     - fail, 23 errors
     - ``later beat`` and ``first beat`` errors from 438.4 ns in the first
       sweep, and ``first beat of kind 0 (xfer 38 offset 0 ...)`` at
       14,758.4 ns in the new case

The other eleven runs pass on every copy. No packet starts in the window
there, so only ``reset_tl`` can see these faults. An earlier form of the
check, which judged only first beats and counted beats taken, passed the
two-edge copy on all twelve runs before the new case was added: the only
start in the window was at the third edge (xfer 10, offset 512, at
4,652.5 ns), and the second beat of that packet, built one edge later, was
not judged. Judging every beat other than a closing beat catches it.

The earlier investigation's stalls, on revision B with the new bench:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``fab_m_tready`` also held low in
     - First beat of offset 512 offered in
     - ``reset_tl`` run
   * - no cycle (the run as it is)
     - 3655, with one of two beats left and ``fab_m_tvalid`` high since
       3650
     - passes
   * - 3654
     - 3657, the same
     - passes
   * - 3654 to 3670
     - 3673, after the check stopped in 3666 with one beat left, followed
       by the closing beat in 3674
     - passes

In each the port carried beats in every cycle from the reset to the closing
beat, as the interface row says.

Sign-off on revision B
----------------------

``signoff run signoff/marias_brg.toml`` (design ``build/rev_b/design.json``)
with the committed ``eco/rev_b/tb.patch``, ``-j 4``, each with its own
``--out``:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Result
     - Lines from the report
   * - lock, design, bench (``bench_b3``)
     - pass
     - bench 18 of 18 items passed, every run ``BENCH PASS``. Workload
       figures as before (``bench_rx_beat_pct=100``,
       ``bench_unaligned_rx_beat_pct=99.67``, ``bench_read_rtt_ns=504``).
   * - coverage (``coverage_b3``)
     - pass
     - lines 100% (2,512 of 2,512), branches 99.9% (987 of 988, not
       ``brg_rx_parser.sv:395``), bar 90% each
   * - mutants (``mutants_b3``)
     - pass
     - all 26 of 30 (86.7%, bar 85%), control 17 of 20 (85%, bar 70%)

A first run with the check alone, before the new case and before the check
took in every beat (``bench_b``, ``coverage_b``, ``mutants_b``), gave the
same figures.

Surviving mutants
-----------------

Mutant 0 (``u_split.avail_cplh`` with the completion grant inverted), a
survivor of the runs without ``reset_tl``, is caught by ``reset_tl``, which
grants one completion header credit at a time. Seven survive:

* 20, 22 and 27 over all modules, and 94, 104 and 107 in control, are the
  survivors that ``runs/mutants.rst`` answers with the same changes and
  lines.
* 13, ``brg_cpl_write_queue.sv:72``, bit 1 of queue entry 1's line stuck at
  0 in the line search of the second ring macro's write queue, had no case.
  A line with bit 1 set is then read while its word for that macro waits
  in entry 1, and ``fab_m`` carries the line's old bytes 16 to 31. The
  model run now makes its reverse-order reads on every macro, with the
  oldest read's word in every queue entry, and fails on the mutant in the
  sign-off's check (run ``sig_mut2``). ``runs/mutants.rst`` (Mutant 13 of revision B's draw) has the
  case and its runs.

Faults in the configuration port
--------------------------------

Because the draw missed the new logic, five faults were put into copies of
revision B's ``brg_apb_regs`` by hand (in the build folder, not committed),
and the ``privilege`` and ``apb`` runs were made on each:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Fault
     - ``privilege``, ``apb``
     - First case that fails
   * - a refused write still owes a configuration copy
     - fail, fail
     - ``refuse_ctrl`` (``STATUS`` 0xF at once)
   * - a ``STATUS`` read does not clear the flag
     - fail, fail
     - ``refuse_requester_id``
   * - ``rst_apb_n`` does not clear the flag
     - fail, fail
     - ``flag_resets``
   * - a refused write with no strobe set is taken
     - fail, fail
     - ``refuse_ctrl``
   * - every write that ends with PSLVERR sets the flag
     - fail, fail
     - ``other_offsets``

Commands
--------

::

  make rev-b-sources
  signoff run signoff/marias_brg.toml --only lock,design,bench -j 4 --out build/signoff/bench_b3
  signoff run signoff/marias_brg.toml --only coverage -j 4 --out build/signoff/coverage_b3
  signoff run signoff/marias_brg.toml --only mutants -j 4 --out build/signoff/mutants_b3
  bench +verilator+seed+1 +test=privilege +case=NAME +period_ns=1
  bench +verilator+seed+1 +test=TEST +period_ns=1 +trace_fm +stall_from=FIRST +stall_to=LAST

The first sign-off run and the runs without ``reset_tl`` used uncommitted
copies of the configuration that differ from ``signoff/marias_brg.toml``
only in ``design``. The ``bench`` lines are scratch builds with the
sign-off's bench options, one for each RTL above (revision A, revision B,
the ``apb_pprot[1]`` copy, the configuration port faults and the three
delayed-reset copies), of the patched bench with a trace monitor whose
options print the ``fab_m`` port and the gearbox state around each clk_tl
reset and hold ``fab_m_tready`` low from cycle FIRST to LAST. The monitor
and the copies are not committed.

Not run, and open
-----------------

* Mutant 13 is caught by the model run since commit dd30dba (run
  ``sig_mut2``: 27 of 30 and 17 of 20). Coverage and the gate-level runs
  were not run again with that case.
* A beat built one clk_fab edge after the clk_fab side saw the reset passes
  the check, because the specification allows the third edge for the pin
  phase (the one-edge copy above).
* The check stops in the third clk_fab cycle after the pin rises. A beat
  built during the reset that waits behind a stalled port past that cycle
  is not judged, because beats built after the reset can follow it.
* The idle rule (no beat after a cycle with ``fab_m_tvalid`` low) was not
  seen to fail on a bad copy: every error on the delayed copies came from
  the count of beats held at the edge.
* The delayed copies start read data packets only. Host write and host read
  packets fall under the same rule, but no copy started one late.
* The whole patched bench on revision A's RTL, beyond the ten cases alone
  and the ``reset_tl`` run of the first investigation.
* Gate-level runs of the bench on revision B, which has no netlist yet.
* A change of ``apb_pprot`` between the setup and access phases of one
  transfer, which APB4 forbids and the bench never drives.

Gate-level simulation
---------------------

The sign-off's gate-level run of revision B (run ``fn_rev_b``) passed 22 of
24 items. ``test=resets`` fails from start seed2 on both the synthesized and
the patched netlist: host read tag 138 is answered with a completion without
data (status CA) on ``ctl_tx``, the testbench expected it on ``fab_m``, and
every later error follows from that one (200 in all).

The start state plays no part. ``+verilator+seed+2`` also reseeds the
testbench's stimulus, and the same errors, byte for byte, came from the
netlists with all-zero, all-one and random starts, from revision B's RTL,
from revision A's RTL and from revision A's synthesized netlist, each run
with revision B's testbench in a build outside the sign-off. Release 1.1
passed only because its random stream never made this timing. Revision B's
testbench draws ``apb_pprot`` and moves the stream.

The reset is ``rst_fab_n`` in the run's "rst_fab_n alone" phase. A credit
arrives at 7589 ns, the gearbox takes tag 138 into its stage register, and
the read waits in the ``fab_m`` port register with ``fab_m_tready`` low when
the pin falls (about 7593 ns). The clk_fab side enters reset at 7597.5 ns,
the port register is cleared, and the Cpl with CA follows at 7610.4 ns.
*Marias-BRG specification* (Resets, ``rst_fab_n``) requires exactly that: a
host read counts as sent once the gearbox has taken it, so one in the stage
or port register at the reset is answered with CA. The testbench's reset
model expects a CA only for reads whose packet the fabric had already taken,
and allows either outcome only in the ``host_read_fab_reset`` sweep. The
fault is the testbench's and has been in it since release 1.1.

We mended the reset model to that rule. A host read that shows on
``fab_m`` while ``rst_fab_n`` is low is never taken, because the fabric
holds ``fab_m_tready`` low, so the testbench takes it off the reads expected
on ``fab_m`` and expects exactly one Cpl with CA for it. The run fails if it
shows on ``fab_m`` again or drains without its CA. The next unsent read may
sit in the gearbox's stage register, which the ports cannot show, so it
alone may end either way. Its CA is taken only while no host read has gone
out since the reset and only if it arrived on ``ctl_rx`` before the pin
fell, and if the first read after the reset skips it, it too owes a CA and
must never go out. Every later read must go out in order. The
``host_read_fab_reset`` sweep no longer lets every read end either way, so
it is held to the same rule.

With the first rule alone, seed2 failed in the ``rst_tl_n`` phase with
``DROPPED_FAB`` at 2 against 1. A monitor on the counter's event showed two
drops after the reset: the tail of a DMA write cut by the reset
(10760.5 ns), which the model counted, and a fabric completion for host
read handle 5 (10771.5 ns), which it did not. ``rst_tl_n`` fell at
10672.5 ns, and the fabric took that read from ``fab_m`` at the clk_fab edge
after the one at which ``fab_tl_active`` fell (about 10679 ns). The
testbench's fabric gives up its outstanding transfers when it sees the
fall, but it answered this later read at 10768 ns, after the reset. The
clk_tl side then had no host read for handle 5, so the block dropped the
completion and counted it. *Marias-BRG interface* (Configuration registers)
counts in ``DROPPED_FAB`` "a completion for a handle that has no host read
waiting for its answer", so the block is right. The model was wrong: a
fabric treats every transfer as lost once ``fab_tl_active`` has fallen
(*Marias-BRG integration notes*, What the top must provide), and the model
did not count the drop that its late answer caused. The testbench's fabric
now leaves a host read that it takes while ``fab_tl_active`` is low
unanswered and grants its credit again, as it already did for the reads
outstanding at the fall.

Runs of ``+test=resets`` with the mended testbench (``+verilator+seed+1
+test=resets +period_ns=1 +verilator+seed+N``, and ``+verilator+rand+reset+2``
on the netlist), in scratch builds with the sign-off's bench options:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Design
     - Seeds
     - Result
   * - revision B, RTL
     - 1 to 8
     - pass, 0 errors (seed2 failed with 200 before the mend)
   * - revision A, RTL, revision B's testbench
     - 1 to 8
     - pass, 0 errors
   * - revision B, synthesized netlist
     - 1 to 8
     - pass, 0 errors (seed2 failed with 200 before the mend)

In every run the sweep held 11 reads on ``fab_m`` at ``rst_fab_n`` and had
one read answered with CA from the stage, and seeds 2 and 6 held one more
in the earlier phases. Only seed2 took a host read while ``fab_tl_active``
was low. The sign-off's ``lock``, ``design`` and ``bench`` on revision B
passed (bench 18 of 18 items).

Each check was seen to fail on a bad input, each a copy in the build folder
that is not committed:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Bad input, revision B, seeds 1 to 3
     - Result
   * - testbench before the mend
     - seed2 fails, 200 errors, first "completion for host read tag 138
       before it went to the fabric". Seeds 1 and 3 pass.
   * - testbench that only lets the held read end either way
     - seed2 fails, ``DROPPED_FAB`` reads 2, expected 1
   * - ``fab_m`` port register keeps a host read through the reset and
       sends it again after it
     - fail, 9 to 19 errors, first "fab_m host read ... with none expected",
       or at seed2 "expected ... length 480" for tag 138
   * - the read last taken by the gearbox is left out of the aborts, so a
       held read gets no CA
     - fail, "host read tag 138 owed CA by rst_fab_n" (seed2) and the
       same for tags 47 and 48 in the sweep, then the watchdog
   * - ``DROPPED_FAB`` counts a ``fab_s`` drop in both clk_tl cycles of its
       pulse
     - fail, ``DROPPED_FAB`` reads 2, expected 1, after ``rst_tl_n``

Not run, and open:

* The routed netlist of revision B and both netlists of revision A were not
  run with the mended testbench, and the netlist ran with random start
  states only (``+verilator+rand+reset+2``).
* The first netlist build failed seeds 2 and 8 at 4.4 ns, because the
  held-read check took the random port register in the power-up reset for a
  held read. The check now starts with the first ``rst_fab_n`` after
  power-up, and the table shows the runs after that change.
* A replayed held read is caught only after its CA has gone out, as a read
  with none expected, not by the message of the held-read check.
* The three RTL faults ran with the testbench before its last change, which
  skips the held-read check in the power-up reset. RTL starts from zero, so
  that check saw no host read there.
* A fabric completion for a host read that the clk_tl reset lost now has no
  case in ``test=resets``. Stray completions are still sent and counted in
  ``test=errors``.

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

Sign-off on revision B
----------------------

``make rev-b-sources``, then ``signoff run`` with an uncommitted copy of
``signoff/marias_brg.toml`` whose design is ``build/rev_b/design.json``, with
``-j 4``:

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

The ``reset_tl`` failure does not come from revision B's RTL or from the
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
waited six cycles in the stage register behind the port register, and
reached ``fab_m`` only in the last cycle of the check's allowance. Judged at
the offer, this run would pass by that one cycle, but the cycle is set by
``fab_m_tready`` and not by the reset: one more stall cycle puts it past
the allowance, and a long stall puts it after the end of the reset. The
check was therefore not moved to the offer cycle, and ``eco/rev_b/tb.patch``
is unchanged.

The two documents part in exactly this case. *Marias-BRG interface*
(``fab_m``, Closed by ``rst_tl_n``) closes a packet "whose first beat has
been offered", and at the port a beat is offered while ``fab_m_tvalid`` is
high with it. *Marias-BRG specification* (Resets) has the gearbox close "an
open ``fab_m`` packet" and send "the beats already built", and the RTL
follows that text, with a packet open once its first beat is in the stage
register. A fabric that discards packets closed with status 5 loses no
data. Either the gearbox drops a first beat that has not reached the port
register when ``tl_rst_fab`` rises, or the interface says that a packet
starts when its first beat is built, with the check judged on that. Until
one is chosen the case stands as a miss of revision A and revision B alike,
and the bench, coverage and mutant checks cannot pass on revision B.

The third probe shows a weakness of the check itself: it runs only while
the bench holds ``rst_tl_n`` low, so a read packet cut by the reset whose
first beat is offered after the pin rises passes unseen. It is listed here
and not yet changed.

To see what the new cases add while that stands, coverage and mutants were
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

The eleven runs miss the bar over all modules by one mutant. The survivors
are 0 (``u_split.avail_cplh``, the completion header credit count), 13
(``has_line`` of the second write queue in reassembly), and 20, 22, 27, 94,
104 and 107, which ``runs/mutants.rst`` already answers. Neither 0 nor 13
is in the configuration port, and both lie in logic that a clk_tl reset
exercises, so the run that was left out may be the one that catches them.
That was not tried, because ``reset_tl`` fails without a mutant. The draw
put no mutant on the new logic of revision B.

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
  signoff run build/marias_brg_rev_b.toml --only lock,design,bench -j 4 --out build/signoff/bench_b
  signoff run build/marias_brg_rev_b.toml --only coverage -j 4 --out build/signoff/coverage_b
  signoff run build/marias_brg_rev_b.toml --only mutants -j 4 --out build/signoff/mutants_b
  signoff run build/diag/marias_brg_rev_b_no_reset_tl.toml --only coverage -j 4 --out build/signoff/coverage_b_diag
  signoff run build/diag/marias_brg_rev_b_no_reset_tl.toml --only mutants -j 4 --out build/signoff/mutants_b_diag
  bench +verilator+seed+1 +test=privilege +case=NAME +period_ns=1
  bench +verilator+seed+1 +test=reset_tl +period_ns=1 +trace_fm +stall_from=FIRST +stall_to=LAST

The two configuration copies differ from ``signoff/marias_brg.toml`` only in
``design``, which names ``build/rev_b/design.json`` or a copy of it without
``+test=reset_tl``. The ``privilege`` line is one scratch build for each of
the three RTLs above and each hand-made fault. The trace of ``reset_tl`` came from
two more scratch builds, of revision B's bench with the monitor on revision
B's and revision A's RTL, whose options print the trace and hold
``fab_m_tready`` low from cycle FIRST to LAST. The monitor is not committed.

Not run
-------

* The whole patched bench on revision A's RTL, beyond the ten cases alone
  and the ``reset_tl`` run above.
* Gate-level runs of the bench on revision B, which has no netlist yet.
* A change of ``apb_pprot`` between the setup and access phases of one
  transfer, which APB4 forbids and the bench never drives.

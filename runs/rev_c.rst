Revision C: faults at the ports mended, layout run anew
=======================================================

Revision B (release 1.2) was run at its ports from the interface and the
specification, and eight faults showed there. Every one changes the RTL, so
revision C takes revision B's RTL into ``rtl/``, mends them, and is laid out
from scratch and signed off with the same limits. The ECO of release 1.2
stays in ``eco/`` and ``tools/eco.mk``, outside the build, and runs at that
release's commit, d68230d.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause in revision B
     - Mend
   * - ``fab_s`` takes beats of a packet that cannot start, and
       ``rst_fab_n`` then loses complete packets; a packet starts after
       ``CTRL.enable`` falls
     - ``brg_fab_port`` drove ``fab_s_tready`` from its skid register alone,
       and the splitter's ``fs_ready`` fell only once it saw the first beat
       of a packet that could not start, so the port register and the skid
       took up to two of its beats and the clk_fab reset cleared them
     - the splitter gives the port registered copies of ``CTRL.enable`` and
       of the room left in the write buffer, the posted queue and the
       completion queue after each clk_fab edge (each saturated at 3); the
       port asks at a packet start for room beyond what its registers hold,
       and inside a packet for a line only where the next beat takes one.
       ``fs_ready`` then falls only in the cycle after a cut and in reset,
       so every beat taken before the pin falls reaches the splitter before
       the port registers clear (assertion ``fs_beat_held_one_cycle``)
   * - a completion of 4033 to 4096 bytes with beats after its data holds
       ``fab_s`` for good
     - the splitter asked for a free line before every beat, also past the
       data, and the completion frees its lines only after its last beat
     - beats past the data are taken whatever the room, and a new port
       output, ``fs_wb_valid``, keeps them out of the write buffer
   * - MRd and MWr below 4 GB in the 64-bit format
     - ``brg_tx_asm`` set Fmt 001 and 011 whatever the address
     - 3-DW header, Fmt 000 and 010, address in DW 2 below 4 GB; the payload
       of such an MWr takes a CplD's place, and it starts only in slot 0
   * - a write with ``tlast`` on its first beat loses its wholly-arrived
       first piece
     - the posted entry was enqueued only without ``in_last & cur_short``,
       and the rewind gave back the lines of a short packet that was not
       open
     - a one-beat short write whose first piece lies in its first 64 bytes
       (start at offset 0xC0 or above) keeps that line and is enqueued with
       its first piece alone
   * - a second fabric answer for one handle reaches the host
     - the completion's kind came from ``cpl_owned | ~hrd_sent``, and for
       one clk_tl cycle after the last CplD's grant the handle read as sent
       and not owned
     - the handle also counts as owned while ``hrd_done_valid`` names it
   * - counters fall short after short runs of double events
     - the reassembly's ``pending_left`` and the parser's ``drop_pending``
       held the second event of a beat and drained only in cycles without
       events, saturating at 8
     - both pass 0, 1 or 2 events a cycle to the registers, which add them
       at once; ``DROPPED_FAB`` adds its two sources
   * - the counter snapshot changes under its acknowledge at ``rst_tl_n``
     - ``rst_tl_n`` cleared ``snapshot_data`` while the clk_apb side could
       load ``apb_prdata`` from it
     - ``rst_tl_n`` clears only ``snapshot_ack``; assertions
       ``snapshot_held`` and ``snapshot_held_tl`` hold the data stable while
       the acknowledge is seen
   * - unaligned 4 KB reads below the full rate when DMA writes share
       ``ctl_tx``
     - an MRd whose lines are free waits at the TLP boundary behind a
       256-byte MWr, up to 9 cycles, so 36.5 tags are busy against 36
     - ``NUM_TAGS`` goes from 36 to 38

The ``ID`` register reads 0x4252_4703.

Cases
-----

Each case was written from the interface and the specification and seen
failing on revision B's RTL before the mends (a copy of the testbench on
``rtl/`` of commit fd2054c):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case
     - Run
     - Message on revision B
   * - twelve writes with no posted credit after the reset
     - ``reset_fab``
     - fab_s_tready held low inside a DMA write of 256 bytes after 2 of its
       4 beats, with at most 18 of the 64 lines in use
   * - full write buffer, two phases
     - ``reset_fab``
     - fab_s took 4 beats of a four-beat DMA write beyond the 2 that had
       lines; a one-beat host read answer taken whole did not get its data
       after rst_fab_n
   * - four writes waiting, then a two-beat write, a read command and a
       44-byte write across a 256-byte boundary, then ``rst_fab_n``
     - ``reset_fab``
     - DMA writes taken whole not sent after rst_fab_n: 93-byte write with
       0 bytes sent
   * - ``CTRL.enable`` written to 0 during a 57-beat write
     - ``apb``
     - fab_s took 2 beats of a new packet 88.1 ns after a privileged write
       set CTRL.enable to 0
   * - answers of 3072 + 2, 4033 + 3, 4095 + 1 and 4096 + 1 to 3 beats
     - ``errors``
     - fab_s_tready stayed low for 3000 cycles after 66 beats of the
       fabric's 4033-byte answer
   * - reads and writes at 0x8000_0000, just below and at 4 GB
     - ``errors``
     - MRd at 0000000080000000 in the 64-bit format: Fmt 001 with a 4-DW
       header whose address DW 2 is 0
   * - twelve one-beat short writes at offsets 0xC0, 0xE3 and 0xFC of 65 to
       1000 bytes
     - ``errors``
     - DMA write of 100 bytes at ...c0 with tlast on its first beat: its
       first piece of 64 bytes had all arrived, and no MWr carried it
   * - eight host reads answered twice, 1 to 8 clk_fab cycles apart
     - ``errors``
     - the RTL's assertion ``done_only_when_used`` fires
   * - runs of four or eight double-event beats with 1, 2 or 4 idle beats
     - ``errors``
     - UNEXPECTED_CPL counts 47 of 64 (then 54 of 64, 79, 86 and 100 of
       128); DROPPED_TLP likewise
   * - 64 counter reads met by ``rst_tl_n`` 0 to 63 clk_tl cycles in
     - ``apb``
     - counter read met by rst_tl_n 28 clk_tl cycles after its start ended
       OKAY with 0, not the count 3
   * - seven 4 KB writes ahead of every eight unaligned 4 KB reads
     - ``unaligned``
     - ctl_rx carries a beat in 99.36% of cycles, below 99.5%

The ``unaligned`` run's ctl_rx figure is now ``bench_rx_beat_pct``, the
figure that the limits bind, and the workload's is ``aligned_rx_beat_pct``.
On the mended RTL the bench passes 18 of 18 (run ``bench_c2``): ctl_rx
99.72% in the unaligned mix and 100% in the workload, ctl_tx 100% in the
workload, shortest round trip 504 ns.

The mends were first tried in scratch harnesses outside the project, which
also gave the figures of the tag count: at 38 tags the mix of writes and
unaligned reads kept ctl_rx at 99.66 to 99.76% over eight seeds, against
99.35 to 99.57% at 36, and 38 gave the same figures as 40.

Not checked
-----------

- The case for the snapshot is a sweep at the ports. The assertion on
  ``snapshot_data`` lives in the RTL, since the sign-off does not let the
  testbench reach inside the design.
- The full-buffer case's host read answer offered at no free line is no
  longer taken on revision C, so the path "answer taken at a full buffer,
  then ``rst_fab_n``" is not reached there.
- The mix of writes and unaligned reads ran at the default seed in the
  project's bench; the other seeds and 96 tags ran only in the scratch
  harness.
- The four-state reset check also passes with resets far shorter than the
  minimum lengths, so it does not show that those lengths are needed (run
  ``xcheck_min``).

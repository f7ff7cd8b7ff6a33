Integrated bench
================

The bench's twelve runs were taken through the sign-off function checks
(``signoff run signoff/marias_brg.toml --only lock,design,bench``) as the
units were joined, first on commit 8e5c125 and last on commit 3bad1ac.

Findings and fixes
------------------

- No read request was granted at all until the transmit assembler's read
  budget (``tx_read_ok``) and started count (``tx_started``) were wired into
  the splitter in the top.
- The aligned workload then reached 99.22% of clk_tl cycles on ``ctl_rx``
  against the specification's 99.5%. Probes on a scratch copy measured the
  tag's life from grant to grant at 548 ns against the 533 ns of the ring
  budget. Most of the loss, about 8 ns a read, was reassembly waiting for the
  whole last completion to pass the ring writer before the first line read.
  Reassembly now reads each line as soon as its own words have left the
  write queues, with assertions that no word reaches a line already read.
  The tag's life fell to 544 ns.
- Read data could pass a host write that arrived before the read's last
  completion when it waited behind another host write at a ``fab_m`` packet
  boundary, because the post queue shows its next head one clk_fab cycle
  after a pop. The gearbox now starts read data only once the heads have
  settled.
- Host read completions were cut from the 128-byte boundary below the first
  byte, and a second fabric completion for a free handle was forwarded. The
  host read table now gives address bits [7:0] and a per-handle bit for
  reads out at the fabric, and the splitter drops and counts a completion
  with no host read waiting.
- A zero-length host read or write carried address bits [1:0] of 3.
- The reset runs offered a beat and grants at the second clock edge after a
  reset pin rose, which the interface says are lost. The bench now offers
  them at the fourth edge and checks that those at the second are lost.

Result
------

=====================  =====================  ===================
Run                    8e5c125                3bad1ac
=====================  =====================  ===================
workload               pass, rx 99.22%        pass, rx 100.00%
unaligned              fail, rx 87.82%        fail, rx 88.39%
review                 pass                   pass
ordering               fail                   pass
errors                 fail                   pass
reset_tl, reset_fab    fail                   pass
resets                 fail                   pass
model, apb             pass                   pass
random seeds 1 and 2   fail                   pass
=====================  =====================  ===================

Workload figures at 3bad1ac: ``bench_rx_beat_pct=100 bench_tx_beat_pct=100
bench_read_rtt_ns=501``.

What stays open
---------------

- The unaligned run, 88.39% on ``ctl_rx``. With 32 tags an unaligned 4 KB
  transfer (nine reads of 455 bytes on average) runs out of tags before
  lines. At 64 tags the same run reached 95.16%. A scratch build at 40 and
  48 tags stopped on the reassembly assertion ``ring_order``, so tag counts
  that are not a power of two do not work in the RTL as it stands.
- The reassembly pipeline model checks read-out per read, while the RTL now
  reads per line. The model was not rerun on the new rule.

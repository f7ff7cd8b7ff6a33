First synthesis count
=====================

The first synthesis of the whole RTL (commit 0d549ba, run from a clean
checkout with ``make synth``) gives the size from which the floorplan is
sized. Synthesis is at the SS corner with LVT, RVT and SLVT offered, registers
kept by name and polarity, and only DFFHQN flops, so that every flop has an
SDFH scan twin.

Result
------

====================================  =============  ==============
Figure                                Plan           First count
====================================  =============  ==============
Cells (macros included)               about 50,000   124,221
Flops                                 \-             29,827
Clock gates                           5              5
Buffers and ties                      \-             403 and 17
Standard cell area (LEF), um2         9,500          18,007
Scan increase (SDFH), um2             in the 9,500   2,174
Macro area (LEF), um2                 8,730          8,730
SLVT share of the cells               at most 25%    1.0%
====================================  =============  ==============

The cell figure is 2.5 times the plan. The specification's check counts
cells against 100,000 and allows 1.5 times that for the synthesized netlist,
so the count passes with 17% to spare, but placement repair already adds
12,000 cells (see *First placement*).

Flops decide the size. They are 24% of the cells and 48% of the standard cell
area. By unit:

=====================  ======
Unit                   Flops
=====================  ======
``u_reasm``            12,254
``u_rx_parser``        5,507
``u_gearbox``          3,078
``u_split``            2,562
``u_tx_asm``           2,187
``u_fab_port``         1,921
``u_noc``              1,152
``u_ctl_port``         818
``u_apb``              318
clock control, resets  30
=====================  ======

The largest groups are the reassembly's ring control with its per-macro
write queues (5,048 flops) and tag table, the receive parser's posted queue
(4,152) and the gearbox line slots (2,048).

Flavours: 5,945 LVT, 117,027 RVT and 1,243 SLVT cells.

Consequence
-----------

The core is sized from this count: (18,007 + 2,174 + 8,730) / (0.50 - 0.0022)
= 58,079 um2, which becomes 341.7 x 170.6 um on 632 rows, against the planned
270 x 135 um. (The first floorplan took the taps at 1.2% of the core and came
out at 344.7 x 172.3 um; they take 0.22%, see *First placement*.) The macro positions, the band and the corridor follow the new
outline by script (see *Floorplan, pins and power grid*).

Synthesis warns of reads past the end of five arrays of six to eight
entries (SV-276 on ``word_last``, ``word_ndw`` and ``word_data`` of the posted
queue, ``rotated`` of the ring control and ``counter`` of the APB registers),
where simulation gives x and the netlist any value. The equivalence job
allows for it (see *Equivalence job*).

First placement
===============

The first placements of the whole design carry every step of this pass: the
outline from the first synthesis count, macros, pins, taps, grid, scan flops,
chains stitched after global placement, and setup repair before
legalization. Timing is at SS with 5% OCV, the uncertainties of the
specification and ideal clocks, on placement estimates of the wires. Both
runs below were made from a clean checkout with ``make ci-flow place-report``.

Result
------

Run ``place_taps`` (commit 32fafca):

==================  ==========  =========  ======================================
Path group          Target      WNS (ps)   Worst endpoint
==================  ==========  =========  ======================================
clk_tl              >= -50      +81.9      ``u_reasm.head_tag[4]``
clk_fab             >= -100     +245.3     ``u_gearbox.stage_keep[63]``
clk_noc             >= -50      +98.5      ``noc_w_out[176]``
clk_apb             \-          +3860.8    ``u_apb.apb_prdata[22]``
delay bounds        \-          +174.4     ``u_rx_parser.u_reads.state[6][0]``
==================  ==========  =========  ======================================

No endpoint fails setup, so TNS is 0 in every group. Hold reads -8.5 ps with
ideal clocks, which only says what the clock tree will have to keep.

==============================  ==================  ==================
Figure                          place_first         place_taps
                                (commit 0d549ba)    (commit 32fafca)
==============================  ==================  ==================
Tap share in the outline        1.2%                0.22%
Core (um)                       344.7 x 172.3       341.7 x 170.6
Cells after repair              136,570             136,223
Cell area (no taps), um2        21,170.7            21,130.0
Utilization (cells, taps,       50.7%               51.6%
macros over the core)
SLVT share                      2.4%                1.8%
clk_tl WNS (ps)                 +34.5               +81.9
clk_fab WNS (ps)                +223.0              +245.3
clk_noc WNS (ps)                +91.9               +98.5
Equivalence with the RTL        proved, 38 s        proved, 42 s
Floorplan and scan checker      pass                pass
==============================  ==================  ==================

Scan chains in both: 11 of 2,137 to 2,141 flops on clk_tl, 3 of 1,670 to
1,671 on clk_fab, 1,154 on clk_noc and 151 on clk_apb.

Worst paths
-----------

Report lines of ``place_taps`` (``report_paths.txt``, group clk_tl)::

    u_reasm.head_tag[4]$_DFF_P_/D       946.4   864.5   81.9   from u_reasm.free_line[0], 23 cells
    u_reasm.wq_hold$_DFF_P_/D           943.4   861.4   82.0   from u_reasm.close_excess[1][0][1], 20 cells
    u_reasm.scan2_quar_over$_DFF_P_/D   927.8   844.8   83.0   from u_reasm.now[1], 24 cells
    u_reasm.scan2_expired$_DFF_P_/D     937.0   853.7   83.3   from u_reasm.now[1], 23 cells

and of ``place_first``::

    u_split.free_lines[6]$_DFF_P_/D     928.1   893.6   34.5   from u_split.in_len[2], 30 cells
    u_reasm.head_tag[1]$_DFF_P_/D                       34.7   from u_reasm.u_ring_ctrl.g_macro[1].u_queue.entry_line[4][5], 21 cells
    u_reasm.tag_count[54][5]$_DFFE_PP_/D 929.6  821.2  108.4   from u_reasm.fwd_valid[0], 29 cells

- The clk_tl paths that bind are 20 to 30 cells deep, against the 12 to 14
  levels that a 1 GHz stage was planned for: the splitter's free ring line
  count from a request length (30 cells, 894 ps), and in the reassembly the
  read-out head tag, the write queue hold and the time-out scan (20 to 24
  cells, 845 to 865 ps). They meet by 35 to 85 ps before the tree and
  routing, which will take more than that.
- The tag table's remaining-count update, the second path of the timing
  budget, meets by 108 ps through 29 cells.
- clk_fab binds at the ``fab_m_tready`` input (1,000 ps budget, 10 cells into
  the gearbox stage). In ``place_first`` the worst was the clk_tl to clk_fab
  crossing from ``u_rx_parser.u_post.hp_valid`` to ``u_gearbox.pkt_field``:
  680 ps through 13 cells in the 1 ns between a clk_tl edge and the next
  clk_fab edge, where the crossing rule plans four gate levels.
- clk_noc binds at the ``noc_w_out`` ports: westbound stage 2 sits between
  stage 1 in the east strip and the west pins, and the 450 ps output budget
  leaves 92 to 99 ps.

The clk_tl figure moved by 47 ps between the two runs, with the same netlist
and a slightly smaller core, and the worst path changed unit. We take that as
the spread of placement, not as a gain of the smaller core.

Decisions
---------

- The outline first took the taps at 1.2% of the core. The tap stage placed
  3,181 taps and 1,276 end caps of 0.029 um2, 0.22% of the core, so the
  outline now uses that figure, and the placed utilization comes to 51.6%
  with repair's buffers.
- The report first timed each clock with the paths that end at its registers
  alone. That left out the output ports and counted the reset bounds as
  clk_tl, so clk_noc read +701.5 ps where its group's worst, at
  ``noc_w_out``, was +91.9 ps. The report now reads every path group.
- The scan chains first went 10, 3, 2 and 1 to clk_tl, clk_fab, clk_noc and
  clk_apb. With the first count's flops (23,510, 5,011, 1,154 and 151) that
  made chains of up to 2,352 flops. Shared 11, 3, 1 and 1, no chain passes
  2,141.

Not checked
-----------

No clock tree is built and nothing is routed, so there is no overflow, DRC,
propagated-clock skew, insertion delay or extracted timing yet. Only the SS
corner and the functional mode are timed here; the shift mode and the FF
corner are not. IR drop is not computed.

Placement with 32 tags
======================

After the first count the tag count was set to 32, the lower bound of the
accepted range, and the transmit assembler's beat building was reworked
(RTL of commit 8e37069). The whole flow was run again from a clean checkout
of commit dbb2bf6 (``make ci-flow place-report``, 4 minutes), with no change
to the floorplan scripts: the outline follows the new count.

=============================  ==================  ==================
Figure                         place_taps          place_tags32
                               (64 tags, 32fafca)  (32 tags, dbb2bf6)
=============================  ==================  ==================
Synthesized cells              124,221             106,589
Flops                          29,827              25,812
Standard cell area (LEF), um2  18,007              15,560
Core (um)                      341.7 x 170.6       325.3 x 162.5
Cells after repair             136,223             117,373
Utilization                    51.6%               51.5%
SLVT share after repair        1.8%                2.2%
clk_tl WNS (ps)                +81.9               +46.6
clk_fab WNS (ps)               +245.3              +182.2
clk_noc WNS (ps)               +98.5               +83.0
delay bounds WNS (ps)          +174.4              +265.4
Longest scan chain (flops)     2,141               1,782
Equivalence, checker           proved, pass        proved, pass
=============================  ==================  ==================

Report lines (``report_place_paths.txt``)::

    u_split.free_lines[5]$_DFF_P_/D      930.8  884.2   46.6   from u_split.in_len[3], 27 cells
    u_split.free_lines[6]$_DFF_P_/D      927.9  878.0   49.9   from u_split.in_len[5], 28 cells
    u_reasm.lk_shape_ok[1]$_DFFE_PP_/D   928.4  867.1   61.2   from u_rx_parser.beat_data[192], 24 cells
    u_reasm.head_tag[0]$_DFF_P_/D        952.3  890.2   62.1   from u_reasm.free_line[1], 23 cells
    u_gearbox.stage_bytes[24]$_DFFE_PP_/D 1897.8 1715.6 182.2  from u_rx_parser.u_post.hp_valid, 13 cells (clk_tl to clk_fab)
    noc_w_out[163] (output)              520.0  437.0   83.0   from u_noc.west_stage2[163], 5 cells

The splitter's free ring line count is again the worst clk_tl path, 27 to 28
cells deep. The clk_tl to clk_fab crossing from the posted queue's head into
the gearbox stage takes 716 ps of its 1 ns window through 13 cells.

Not checked: as in *First placement*, no tree, no routing, SS and the
functional mode only.

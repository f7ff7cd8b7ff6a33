Revision B as a metal-only ECO
==============================

Revision B changes the configuration port (*Marias-BRG specification*,
Revisions) and must reach silicon as a metal change of release 1.1. The base
is release 1.1's routed database, rebuilt from ``rtl/`` in this checkout (run
``base_rev_a``, ``make route gds``, 23 min 47 s on eight threads): its routed
DEF and netlist are byte for byte those of release 1.1's run ``release_1_4``.
The ECO stages then connect spare cells on that database and route only the
nets whose pins changed (``make eco eco-gds``, about 3 minutes). The patched
layout of run ``eco_rev_b3`` is the one signed off below; ``eco_rev_b1`` and
``eco_rev_b2`` were the first two tries.

Cones that changed
------------------

``eco/rev_b/cones.py compare`` ran every register of the APB block in both
synthesized netlists on 8,192 biased samples. 38 registers have a new
next-state function and one register is new:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Change
   * - ``reg_req_id[15:0]``, ``reg_timeout[15:0]``, ``reg_enable``
     - written only by a privileged write
   * - ``cfg_pending``
     - set only by a privileged write
   * - ``apb_pslverr``
     - also set by a refused write
   * - ``apb_prdata[0]``, ``apb_prdata[1]``
     - the ID's revision byte, 0x01 to 0x02
   * - ``apb_prdata[3]``
     - ``STATUS[3]``
   * - ``refused`` (new)
     - set by a refused write, cleared by a ``STATUS`` read and by the
       clk_apb reset

Each change was then put on one net of the base netlist: the nets where a
single AND with ``apb_pprot[0]``, or an OR or AND with an existing decode,
turns revision A's next state into revision B's. The write enables of
``REQUESTER_ID`` and ``CPL_TIMEOUT`` are one net each (``_070375_``,
``_070378_``), and the write decode behind ``reg_enable``, ``cfg_pending`` and
``apb_pslverr`` is ``_039149_``. Its own AND4, which makes the decode of a
write to the three registers (``_039251_``), keeps the old net, or the patch
would close a loop through the refusal; the one load of ``_039251_`` takes a
gated copy instead. ``eco/rev_b/make_patch.py`` holds the gate list with the
meaning of each base net it uses, and writes ``eco/rev_b/patch.tcl``.

``cones.py check`` applies the patch to the base netlist and compares all
319 registers with revision B: none differs. It fails on the second try's
patch (two registers differ), which the formal proof had caught first, as
told below.

Spares used
-----------

Each gate takes the nearest free spare of its kind to the cells it connects.
Distances are from that centre, or from the pin or flop for the buffers.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 10 30

   * - Function
     - Spare
     - Place (um)
     - Distance
     - Why this one
   * - ``apb_pprot[0]`` port buffer
     - ``spare_16_bufx4_8``
     - 13.5, 41.0
     - 16.8
     - nearest BUFx4 to the pin, as every APB input has a port buffer
   * - ``apb_pprot[0]`` repeater
     - ``spare_19_bufx4_8``
     - 81.7, 41.3
     - 11.7
     - half way to the register logic; without it the far end rose in
       369 ps at SS (limit 320)
   * - ``~apb_pprot[0]``
     - ``spare_7_invx2_4``
     - 172.5, 15.4
     - 11.4
     - cluster 7 is the nearest to the register logic
   * - refusal, ``~(W & ~pprot)``
     - ``spare_7_nand2x1_1``
     - 172.5, 15.1
     - 14.1
     -
   * - decode behind ``reg_enable``, ``cfg_pending``, ``pslverr``
     - ``spare_6_ao22x1_9``
     - 150.7, 14.9
     - 15.0
     - AO22 with its B pins tied low is an AND; one AO22 a cluster
   * - copy request
     - ``spare_7_ao22x1_9``
     - 173.3, 15.4
     - 14.6
     -
   * - ``REQUESTER_ID`` write enable
     - ``spare_23_ao22x1_9``
     - 173.0, 41.3
     - 18.3
     -
   * - ``CPL_TIMEOUT`` write enable
     - ``spare_22_ao22x1_9``
     - 150.4, 40.8
     - 22.2
     -
   * - ID bit 1
     - ``spare_106_ao22x1_9``
     - 139.2, 30.5
     - 25.5
     - AO22 with both pairs tied together is an OR
   * - ID bit 0, inverse of the base's AO21
     - ``spare_7_aoi21x1_10``
     - 172.7, 14.9
     - 11.6
     - the same three inputs as ``_039146_``'s AO21
   * - ID bit 0
     - ``spare_7_nor2x1_2``
     - 172.8, 15.1
     - 13.9
     -
   * - ``STATUS`` word in the setup phase
     - ``spare_7_nand2x1_0``
     - 172.4, 14.6
     - 12.9
     -
   * - ``STATUS`` word read
     - ``spare_7_nor2x1_3``
     - 173.1, 15.1
     - 12.7
     -
   * - ``STATUS`` read at an aligned offset
     - ``spare_8_ao22x1_9``
     - 195.7, 14.9
     - 34.3
     - the base's word decode ignores the byte offset
   * - flag, east copy of QN
     - ``spare_0_bufx4_8``
     - 13.5, 15.7
     - 1.0
     - beside the flop; drives about 160 um east
   * - flag
     - ``spare_7_invx2_5``
     - 172.7, 15.4
     - 11.6
     -
   * - ``STATUS[3]`` into ``apb_prdata[3]``
     - ``spare_5_ao22x1_9``
     - 127.2, 15.1
     - 35.7
     - nearest free AO22
   * - flag set or held
     - ``spare_7_oai21x1_11``
     - 172.9, 15.4
     - 11.7
     -
   * - flag next state with the reset
     - ``spare_21_ao22x1_9``
     - 127.4, 41.3
     - 37.8
     - nearest free AO22
   * - flag D, west
     - ``spare_21_bufx4_8``
     - 126.8, 40.8
     - 0.8
     - beside the AO22; drives about 140 um west
   * - the flag register
     - ``spare_0_flop_0``
     - 14.0, 14.9
     - 150 from the logic
     - the only spare flops on clk_apb are cluster 0's, by the APB pins, on
       ``clknet_leaf_0_clk_apb``; its clock pin and scan links stay

That is 20 gates of eleven clusters and one flop. The flop is renamed
``u_apb.refused$_DFFE_PP_``, the register of revision B's netlist, because
the equivalence checks pair registers by name. A name is in no mask, and the
frozen table excepts the flop from its placement and clock tree items as a
removed and an added cell. Both spare flops are SDFHx1 with QN alone and no
reset pin, so the flag's reset goes through its D logic, as every register
of the block does: D = ~rst & (refuse | flag & ~status_read).

Routing
-------

``flow/eco_connect.tcl`` makes the connections and cuts the used pins from
their cluster's tie net, then destroys the wires of every net whose pins
changed: 49 nets, the 20 new ones, 18 base nets that gained or lost a pin
(the ``apb_pprot[0]`` port net and the flop's QN among them), and the tie
nets of the eleven clusters. ``flow/eco_route.tcl`` reads that
layout as DEF in a session of its own, turns every other net (163,000) into
a special net with its wires as fixed shapes, and routes the 49 on M2 to M4
(global route, then detailed route: 0 violations in about 15 s).
``flow/eco_splice.py`` takes their wires back into the layout. One base net,
``_039146_``, keeps only its driver and no wire, since its load moved to the
new ID bit 0. ``flow/eco_final.tcl`` reads the patched DEF into the database
that the views are written from, and sets the platform's RC values on it as
every flow stage does. Without them the first views read the clock trunk's
vias at about twice their resistance (run ``views_rev_b1``).

Masks
-----

``make mask-diff`` compares the base and patched GDS layer by layer
(``checks/mask_diff.py``): six masks change, no base layer does.

::

  MASK 21/0     V1 drawing         metal         175       0.05670      0
  MASK 20/0     M2 drawing         metal         277       1.07102      0
  MASK 25/0     V2 drawing         metal         394       0.12766      0
  MASK 30/0     M3 drawing         metal         490       7.80755      0
  MASK 35/0     V3 drawing         metal         671       0.28987      0
  MASK 40/0     M4 drawing         metal         322      25.11014      0
  MASKS changed: V1 M2 V2 M3 V3 M4
  MARKERS changed: none
  MASK RESULT pass

* V1, M2, V2 and M3: every connection and every cut tie reaches an M1 cell
  pin through V1 and M2, and short hops use M3.
* V3 and M4: the crossings of about 150 um (the ``apb_pprot[0]`` pin, which
  lies on M4 at the west edge, and the flag's two nets) and the longer local
  nets run on M4. Keeping them on M3 and M2 would not save M4, which the pin
  needs.
* M1 does not change: each V1 lands inside a cell's M1 pin. The frozen check
  counts the vias on M1 as well, so M1 stands outside its layer list.

Frozen check
------------

``[frozen]`` starts from the base's routed DEF and keeps ports, placement,
base layers, pins, pin order, outline and clock tree, and the layers V4 to
M9 and Pad. The sign-off's frozen check passed 20 of 20 items (run
``eco_rev_b3``, ``--only frozen``, 505 s): cells added 1, removed 1 (the
renamed flop, excepted), resized 0, moved 0, nets rerouted 49.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Found
     - Fix
   * - ``eco_rev_b1``
     - frozen: its ``layers`` list is held unchanged, so listing the six
       changed masks failed on them; equiv and rtl: ``apb_prdata[3]``
       differs, because the spare flop stayed unpaired with the register;
       electrical: 369 ps at SS on ``spare_7_invx2_4/A`` and three more
       loads of ``apb_pprot[0]``. Setup and hold passed
     - list the masks above M4 instead; rename the flop; repeat
       ``apb_pprot[0]`` half way
   * - ``eco_rev_b2``
     - frozen: the renamed flop shows as removed and added, and each V1 via
       counts on M1; equiv: ``apb_prdata[3]`` and ``refused`` differ. The
       base net taken for the ``STATUS`` word ignores the byte offset, so a
       read at 0x012 cleared the flag. The biased samples of the patch
       simulation had no mapped word at a misaligned offset
     - except the flop with its reason and leave M1 to the mask compare;
       AND with the base's aligned-offset net (``net14095``); the
       simulation now draws misaligned offsets and fails on this patch
   * - ``eco_rev_b3``
     - frozen 20 of 20, equiv 6 of 6, rtl 6 of 6, slack 36 of 36,
       electrical 13 of 13
     -

Timing of the new paths
-----------------------

``make eco-paths`` timed the worst path through each of the 49 nets on the
sign-off run's database, parasitics and constraints of run ``eco_rev_b3``
(``--only slack,electrical``): setup at SS, hold at FF, the driver's slew at
SS and the net's load. The new nets and the two that the ECO extended:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Net
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew (ps)
     - Load (fF)
   * - ``apb_pprot[0]``
     - 4032.8
     - 157.6
     - -
     - 2.35
   * - ``eco_config_copy``
     - 3848.9
     - 153.9
     - 67.9
     - 3.88
   * - ``eco_config_write``
     - 3713.4
     - 188.9
     - 79.4
     - 4.74
   * - ``eco_pprot``
     - 4032.8
     - 157.6
     - 124.4
     - 27.99
   * - ``eco_pprot_n``
     - 4032.8
     - 199.1
     - 40.7
     - 0.99
   * - ``eco_pprot_west``
     - 4032.8
     - 157.6
     - 66.0
     - 13.92
   * - ``eco_read_bit0``
     - 3826.0
     - 128.3
     - 75.3
     - 2.68
   * - ``eco_read_bit0_n``
     - 3826.0
     - 128.3
     - 37.7
     - 1.02
   * - ``eco_read_bit1``
     - 3839.8
     - 148.7
     - 122.6
     - 7.50
   * - ``eco_read_bit3``
     - 607.1
     - 114.3
     - 111.0
     - 6.77
   * - ``eco_refuse_n``
     - 3639.6
     - 197.7
     - 96.8
     - 5.54
   * - ``eco_refused``
     - 9185.3
     - 196.0
     - 143.1
     - 10.18
   * - ``eco_refused_d``
     - 3620.9
     - 227.3
     - 115.0
     - 25.68
   * - ``eco_refused_n``
     - 9035.2
     - 196.0
     - 143.9
     - 32.71
   * - ``eco_refused_next``
     - 3620.9
     - 227.3
     - 28.9
     - 0.87
   * - ``eco_refused_set``
     - 3620.9
     - 250.6
     - 240.4
     - 12.85
   * - ``eco_requester_id_write``
     - 3805.9
     - 157.6
     - 109.9
     - 6.66
   * - ``eco_status_read``
     - 3620.9
     - 219.6
     - 234.0
     - 14.79
   * - ``eco_status_read_word``
     - 3620.9
     - 219.6
     - 56.5
     - 2.69
   * - ``eco_status_select_n``
     - 3620.9
     - 219.6
     - 40.5
     - 1.17
   * - ``eco_timeout_write``
     - 3807.3
     - 162.8
     - 157.4
     - 9.75
   * - ``spare_0_flop_0_qn``
     - 9035.2
     - 19.8
     - 38.9
     - 1.35

The worst new setup path, ``eco_read_bit3``, is the ``snapshot_data`` to
``apb_prdata[3]`` crossing from clk_tl under its 1 ns bound, +607.1 ps; every
clk_apb path through the patch has more than 3.6 ns. The worst new hold path
is +114.3 ps (``apb_prdata[3]`` back into itself); the flop's scan link to
``spare_0_flop_1`` stays at +19.8 ps. The other 16 base nets keep at least
+607.1 ps of setup and +114.3 ps of hold, and the tie nets and ``_039146_``
carry no timed path. The block's figures are unchanged by the patch: setup
+112.5 ps at SS and hold +12.0 ps at FF, on the paths of release 1.1.

Not run
-------

* The checks above, the layout record ``rec_rev_b``, the timing audits
  ``audits_rev_b2`` and the function record ``fn_rev_b`` ran group by group
  on this layout. Release 1.2's one run (``release_1_6``,
  ``runs/release_1_6.rst``) later rebuilt it byte for byte and passed.
* The equivalence checker gave no verdict on the patched netlist against
  revision B's reference (run ``eco_eq_rev_b``, twice, INCONCLUSIVE with 388
  registers unpaired, the spare flops among them). The sign-off's equiv and
  rtl checks prove it, and ``make signoff`` keeps the base's proof of the
  placed netlist as its own check.
* The hand-off views were rebuilt from the patched layout later (run
  ``views_rev_b``), and *Marias-BRG integration* takes their figures.
* The tie nets of the eleven used clusters were routed again to their
  remaining pins; no unused spare changed connection.

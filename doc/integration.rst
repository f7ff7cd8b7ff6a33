Marias-BRG integration notes
============================

``marias_brg`` is a hard block with one flat level, placed four times in the
device, one copy behind each PCIe controller. Its controller side faces the
controller on the south edge, its fabric side faces the fabric on the north
edge, and the NoC link passes through it from west to east. These notes say
what the chip top must provide and what it gets. Ports and registers are in
*Marias-BRG interface*, and the design and its budgets in *Marias-BRG
specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - Clock
     - Pin edge
     - Source
     - What the top must do
   * - ``clk_tl``
     - south, centre
     - controller PLL, 1.0 GHz
     - balance the pin against the controller's clock so that the block's
       port registers and the controller's registers see one edge
   * - ``clk_fab``
     - south, centre
     - same PLL, divided by two, 500 MHz
     - deliver with rising edges aligned with every other rising edge of
       ``clk_tl`` at the pins
   * - ``clk_noc``
     - west
     - NoC PLL, 1.0 GHz, asynchronous
     - balance against the NoC neighbours on either side
   * - ``clk_apb``
     - west
     - configuration clock, 100 MHz, asynchronous
     - no phase relation needed

The block's insertion delay on ``clk_tl``, ``clk_fab`` and ``clk_noc`` is
held to the targets of *Marias-BRG specification* (section Clock plan), which
match the controller and the NoC neighbours, and the timing model reports it
for each clock pin.

``clk_fab`` and ``clk_tl`` are timed inside the block as one synchronous pair
with no exception between them, and both are defined at the pins with no
offset. The top must therefore drive both from the one PLL with matched
insertion to the two pins, and keep the offset between their rising edges at
the pins within 10 ps at SS and at FF, as a part of its own skew budget. The
block finds the clk_fab phase by itself from a toggle flop, so no phase signal
is needed. The fabric ports are timed on ``clk_fab``, and the fabric must
clock its side of ``fab_s`` and ``fab_m`` with ``clk_fab`` or a clock of its
phase.

In scan shift all four clocks run at 100 MHz from their own pins.

Resets
------

Each reset pin is asynchronous and active low. The block synchronizes it to
its own clock, and the clock must run while the reset is held. The resets may
be asserted in any order and may overlap.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - Reset
     - Domain
     - Hold at least
     - Source
   * - ``rst_tl_n``
     - ``clk_tl``
     - 32 ``clk_tl`` cycles
     - the controller's transaction-layer reset. The two must come together,
       so that no completion for an earlier tag follows the reset.
   * - ``rst_fab_n``
     - ``clk_fab``
     - 16 ``clk_fab`` cycles
     - the fabric side's reset. ``clk_tl`` must also run, because the clk_fab
       phase is found in clk_tl.
   * - ``rst_noc_n``
     - ``clk_noc``
     - 8 ``clk_noc`` cycles
     - the NoC reset
   * - ``rst_apb_n``
     - ``clk_apb``
     - 8 ``clk_apb`` cycles
     - the configuration bus reset

The lengths are derived in *Marias-BRG specification* (section Resets), which
also says what a reset of each domain alone does. With ``scan_mode`` high each
reset pin drives its domain's reset directly.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Edge
     - Pins
     - Layers
     - Contents
   * - North
     - 1,417
     - M5
     - ``fab_m_*`` and ``fab_tl_active`` (709) over the west half, ``fab_s_*``
       (708) over the east half
   * - South
     - 555
     - M5
     - ``ctl_rx_*`` (272) over the west half, ``clk_tl`` and ``clk_fab`` at the
       centre, ``ctl_tx_*`` (281) over the east half
   * - West
     - 704
     - M4, M6
     - ``noc_w_in`` (M4) and ``noc_w_out`` (M6) across the NoC band, 576.
       ``clk_noc`` and ``rst_noc_n`` below the band, then ``clk_apb``, the
       other three resets and the APB port (92). The scan ports above the band
       (34).
   * - East
     - 576
     - M4, M6
     - ``noc_e_out`` (M4) and ``noc_e_in`` (M6) across the NoC band
   * - Total
     - 3,252
     -
     -

Buses are placed in bit order. The NoC pins of the west and east edges span
the same band at the same heights, ``noc_e_out`` on M4 opposite ``noc_w_in``
and ``noc_e_in`` on M6 opposite ``noc_w_out``, so two copies placed side by
side connect bit by bit with straight wires. On the planned outline the north
pins are about 0.18 um apart, more than three M5 tracks, and the NoC pins
about 0.17 um apart over the 48 um of the band.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. The
top owns the rest of each path.

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 40

   * - Ports
     - Clock
     - Input and output delay
     - Note
   * - ``ctl_*``
     - ``clk_tl``
     - 400 ps
     - controller beside the south edge
   * - ``fab_*``
     - ``clk_fab``
     - 1,000 ps
     - the fabric is a long route away
   * - ``noc_*``
     - ``clk_noc``
     - 450 ps
     - each direction is registered at both edges of the block
   * - ``apb_*``
     - ``clk_apb``
     - 5 ns
     -
   * - ``scan_*``
     - the chain's clock
     - 30% of the shift period
     - ``scan_en`` and ``scan_mode`` with ``clk_tl``

Every minimum delay is 0. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and each output as loading 10 fF.

What the top must provide
-------------------------

* The controller advertises the block's receive credits as 4 posted headers,
  16 posted data credits (256 bytes), 8 non-posted headers and unlimited
  completions, sends only MRd, MWr, Cpl and CplD to the block, and grants the
  link partner's initial transmit credits on ``ctl_tx_cr_*`` after each
  ``rst_tl_n``, as ordinary grants. After ``rst_tl_n`` rises it offers its
  first ``ctl_rx`` beat or grant no earlier than in the cycle that ends at the
  fourth clk_tl edge, and the fabric its first ``fab_m_np_credit`` pulse after
  ``rst_fab_n`` likewise on clk_fab, because the block leaves reset two or
  three edges after the pin (see *Marias-BRG interface*, section Resets at the
  ports).
* The fabric holds 8 read command credits each time ``fab_tl_active`` rises,
  sends a DMA read command on ``fab_s`` only against a credit, and takes a
  credit back for each pulse on ``fab_s_np_credit``. It grants host read
  credits on ``fab_m_np_credit`` after each ``rst_fab_n``, never more than 8
  unused, and only for host reads that it can answer. It may hold
  ``fab_m_tready`` low while it waits to send a completion on ``fab_s``,
  because the credits keep ``fab_s`` from waiting on ``fab_m``.
* The fabric treats all transfers outstanding on ``fab_s`` and ``fab_m`` as
  lost when ``fab_tl_active`` falls.
* The NoC neighbours count the block's two clk_noc stages in each direction
  in the ring's latency.
* The 16 scan chains are connected at the top with ``scan_en`` and
  ``scan_mode``, each chain on its own clock (see the port list).
* The top's mesh reaches the block's M8 and M9 supply pins (see Power).

Power
-----

The supply enters the block on its M8 and M9 supply pins. Static IR drop is
limited to 3% per rail at SS, and because the drops of the levels of a
hierarchy add, that limit is shared between them. The block takes its share
as 3% measured from its own supply pins, 18.9 mV at 0.63 V (derived in
*Marias-BRG specification*, section IR budget). The drop of the top's grid
and package up to those pins is the top's own share of the device's budget,
and must be planned there.

Hand-off views
--------------

The hand-off is these views of the routed block, which the Makefile is to
build from a clean checkout. The flow reaches placement so far, so none of
them has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the routed block with the macros' layouts merged
   * - LEF
     - the abstract, with outline, pins, obstructions and supply pins
   * - Liberty
     - the timing model of the functional mode at SS and FF, with the clock
       insertion of each clock pin
   * - Netlist
     - the routed, scan-stitched gate-level netlist
   * - SPEF
     - the parasitics extracted from the routed block
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes

The SRAM macros have only a typical timing view, to which the block's
constraints add a 10% derate, and all timing figures through a macro are
estimates until a view at each corner exists.

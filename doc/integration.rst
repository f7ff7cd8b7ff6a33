Marias-BRG integration notes
============================

``marias_brg`` is a hard block with one flat level, placed four times in the
device, one copy behind each PCIe controller. Its controller side faces the
controller on the south edge, its fabric side faces the fabric on the north
edge, and the NoC link passes through it from west to east. Ports and
registers are in *Marias-BRG interface*, and the design and its budgets in
*Marias-BRG specification*.

These notes describe revision C (``ID`` 0x4252_4703). Its layout is run
``route_c2`` (commit 6d1fa3d), on a die of 368.496 x 186.300 um. Each
measured figure below names the run that gave it, and every such run works
on that layout:

* ``route_c2``, the layout run itself,
* ``views_c``, which wrote the hand-off views,
* ``own_c``, which ran the project's own checks,
* ``rec_c``, the sign-off run of the testbench, size, placement, timing,
  electrical rules, power and routing,
* ``release_1_7``, the full sign-off run.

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

``clk_fab`` and ``clk_tl`` are timed inside the block as one synchronous pair
with no exception between them, and both are defined at the pins with no
offset. The top must therefore drive both from the one PLL with matched
insertion to the two pins, and keep the offset between their rising edges at
the pins within 10 ps at SS and at FF, as a part of its own skew budget. The
block finds the clk_fab phase by itself from a toggle flop, so no phase signal
is needed. The fabric must clock its side of ``fab_s`` and ``fab_m`` with
``clk_fab`` or a clock of its phase. In scan shift all four clocks run at
100 MHz from their own pins.

The top's tree must match the block's insertion delay, which is the mean
clock arrival at the block's registers counted from the pin. The port budgets
count from the same mean.

.. list-table:: Mean clock arrival at the registers (run ``views_c``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_tl``
     - 253.1 ps
     - 194.9 ps
     - 163.5 ps
   * - ``clk_fab``
     - 264.1 ps
     - 208.4 ps
     - 178.4 ps
   * - ``clk_noc``
     - 226.8 ps
     - 177.7 ps
     - 151.0 ps
   * - ``clk_apb``
     - 141.2 ps
     - 111.2 ps
     - 95.0 ps

These are the means of the late and early arrivals with the 5% derates and
extracted parasitics, with no slew at the clock pin. The latest sink sets the
insertion target of *Marias-BRG specification* (section Clock plan), which
*Clock trees* reports for the same layout. The spare flops count in these
means like every other register. The clock pins of the six macros count in
them through their typical-only views, so the figures are estimates until
views at each corner exist.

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
reset pin drives its domain's reset directly. The path from each reset pin to
the first synchronizer flop is bounded to 1,000 ps without the clock's
latency.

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
     - M4 (416), M6 (288)
     - ``noc_w_in`` (M4) and ``noc_w_out`` (M6) across the NoC band, 576.
       ``clk_noc`` and ``rst_noc_n`` below the band, then ``clk_apb``, the
       other three resets and the APB port (92). The scan ports above the band
       (34).
   * - East
     - 576
     - M4 (288), M6 (288)
     - ``noc_e_out`` (M4) and ``noc_e_in`` (M6) across the NoC band
   * - Total
     - 3,252
     -
     -

The counts and layers are those of the abstract of run ``views_c``. Buses
are placed in bit order. The NoC pins of the west and east edges span the same
band at the same heights, ``noc_e_out`` on M4 opposite ``noc_w_in`` and
``noc_e_in`` on M6 opposite ``noc_w_out``, so two copies placed side by side
connect bit by bit with straight wires.

NoC link
--------

Each direction of the 288-bit link has exactly two register stages on
``clk_noc`` inside the block. The NoC neighbours must count these two cycles
in each direction in the ring's latency. Both stages clear to zero on
``rst_noc_n``.

The stages are not held at the edges of the block. In run ``route_c2`` the
eastbound stage 1 flops, which take ``noc_w_in``, stand 189 to 300 um from
the west edge (median 212 um), and the westbound stage 2 flops, which drive
``noc_w_out``, 88 to 277 um from it (median 189 um). The east pins meet their
flops 43 to 128 um inside the east edge. Sign-off timing meets the port
budgets below on these paths (run ``rec_c``).

Scan
----

There are 16 chains, each inside one clock domain. The top shifts each chain
on its own clock, with ``scan_en`` and ``scan_mode`` high and the four reset
pins held high. The chains hold 31,533 flops, 248 of them spare flops (see
Spare cells), each on a chain of its own clock domain. The lengths below are
those of the chain stitching of run ``route_c2``. The floorplan check of run
``own_c`` found the same chains on the placed layout, and ``make scan-shift``
in that run shifted every chain of the routed netlist (31,533 of 31,533
flops).

.. list-table:: Scan chains (run ``route_c2``)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk_tl``
     - 2,285 (chain 10 2,294)
   * - ``scan_in[13:11]``, ``scan_out[13:11]``
     - ``clk_fab``
     - 1,688 (chain 13 1,689)
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_noc``
     - 1,168
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_apb``
     - 156

The scan flop has only an inverted output, so ``scan_out`` shows ``scan_in``
inverted once for each flop of the chain. The longest chain takes 2,294
shift cycles at 100 MHz.

Spare cells
-----------

The block carries 124 clusters of spare cells for metal-only changes after
hand-off, 1,860 cells in all (run ``route_c2``), spread over the core and
denser over the receive, reassembly and splitter regions (see *Floorplan,
pins and power grid*, section Spare cells). Every spare is named
``spare_<cluster>_<cell>_<index>`` (``spare_0_flop_1``, for example) and
appears in both netlist views. The gate inputs are tied low through the
cluster's tie cell and their outputs are open. The two flops of a cluster
are scan flops on the clock of their neighbours, with D tied low, and they
are stitched into the chains above, so the shift test covers them. A flow at
the top that removes unloaded cells must be kept off ``spare_*``.

No spare is in use, so every one keeps its name and its ties.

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
     - each direction has two register stages inside the block
   * - ``apb_*``
     - ``clk_apb``
     - 5 ns
     -
   * - ``scan_*``
     - the chain's clock
     - 30% of the shift period
     - ``scan_en`` and ``scan_mode`` with ``clk_tl``

Every minimum delay is 0. The block is closed with every input driven by a
``BUFx4_ASAP7_75t_R`` and each output loading 10 fF. Every data port is
registered inside the block, so the timing model has no path from an input
straight to an output.

Timing model
~~~~~~~~~~~~

The Liberty models describe the block as one cell at SS, TT and FF for the
``func`` and ``shift`` modes. Each was written in a session with only its own
corner loaded, from the mode's constraints without a driving cell or an
output load. A model holds the setup and hold checks of each input against its
clock pin, the clock-to-output arcs, the pin capacitances, the minimum period
and pulse width of each clock, the clock insertion as clock tree path arcs,
and the block's leakage at its corner.

The model's delays leave out the 5% derates while its setup and hold values
include them. The top must therefore apply the same derates to the model's
cell delays as to its own cells. We compared each model with the block on the
extracted parasitics of its corner. Both were timed in the same constraints
(the mode's budgets on the clock alone, 20 ps of slew at every input and
10 fF at every output), and we took the difference of the worst setup and hold
slack at each data port, model less block.

.. list-table:: Model against block, worst difference at a data port (run ``views_c``)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - +2.0 / -0.6 ps
     - +2.0 / -0.5 ps
     - +2.0 / -0.3 ps
   * - ``shift``
     - +2.0 / -0.6 ps
     - +2.0 / -0.5 ps
     - +2.0 / -0.3 ps

A positive difference means the model is optimistic. The largest one, 2.0 ps
at every corner, is the setup of NoC and APB inputs (``noc_w_in[161]`` and
``apb_pwdata[15]`` at SS). The most pessimistic arcs, at -0.6 ps, are output
holds at SS on ``ctl_rx_cr_pd[4]``, ``noc_w_out[31]`` and ``scan_out[0]``.
In ``func`` 6,280 port checks were compared, and in ``shift`` 6,276.

The reset pins are the exception. Their 1,000 ps bound ignores the clock's
latency inside the block, which a cell model can't express, so the model
reads it with the insertion as credit. It is optimistic by up to 268.7 ps at
SS (``rst_fab_n``), 216.0 ps at TT and 186.7 ps at FF (run ``views_c``). The
top must time its reset wires flat with the block's netlist, parasitics and
constraints, or take the model's slack on a reset pin less these figures.

What the top must provide
-------------------------

* ``apb_pprot[0]`` carries the APB master's privilege (*Marias-BRG
  interface*, Configuration registers). Configuration software must write
  ``CTRL``, ``REQUESTER_ID`` and ``CPL_TIMEOUT`` with it set. A top that ties
  it low has every such write refused, and the block keeps its reset
  configuration (Requester ID 0). ``apb_pprot[2:1]`` are not read.
* The controller advertises the block's receive credits as 4 posted headers,
  32 posted data credits (512 bytes), 8 non-posted headers and unlimited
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
* The fabric starts a ``fab_s`` packet that it wants executed only while
  ``fab_tl_active`` is high. A packet whose first beat is offered at a
  clk_fab edge at which ``fab_tl_active`` is low is dropped up to its
  ``tlast`` once ``fab_s_tready`` rises, and is counted in ``DROPPED_FAB``.
  Only during a clk_fab reset and in the first clk_fab cycle after it is an
  offered packet taken as usual.
* The top's mesh reaches the block's M8 and M9 supply pins (see Power).

Constraints at the top
~~~~~~~~~~~~~~~~~~~~~~

The block's constraints for each mode are handed over as they apply to the
block, with the port budgets resolved against this layout. They contain the
four clocks, propagated, with their uncertainties, the case analysis of
``scan_en`` and ``scan_mode`` (and of the reset pins in ``shift``), the 5%
derates with 10% on the macros, every port delay with its reference register,
and the exceptions (the bounds on the crossings to and from ``clk_apb`` and
on the reset pins). The top adds these:

* its own driving cells and loads on the block's pins, which were left out,
* its clocks at their sources, so that the block's clocks follow the top's
  tree to the pins, with ``clk_tl`` and ``clk_fab`` kept as one synchronous
  pair and ``clk_noc`` and ``clk_apb`` asynchronous to them and to each
  other,
* the derates on the model instance, as said above,
* the timing of its reset wires, as said above.

The port delays name registers inside the block, so they serve flat timing
with the block's netlist and parasitics. Timing on the model uses the
budgets on the clock pins instead.

Power
-----

The supply enters the block on its M8 and M9 supply pins, VDD and VSS straps
1.6 um wide at a pitch of 21.6 um in each direction. Static IR drop is limited
to 3% per rail at SS, and because the drops of the levels of a hierarchy add,
that limit is shared between them. The block takes its share as 3% measured
from its own supply pins, 18.9 mV at 0.63 V (derived in *Marias-BRG
specification*, section IR budget). Sign-off measured 1.09% (6.87 mV) on
VDD and 1.09% (6.84 mV) on VSS (run ``release_1_7``). The drop of the top's
grid and package up to those pins is the top's own share of the device's
budget, and must be planned there.

The block drew 107.27 mW at SS on the sustained workload in run ``rec_c``,
2.09 mW of it leakage, 13.43 mW in the clock network and 42.75 mW in the
macros. The leakage that the models carry is 2.01 mW at SS, 0.95 mW at TT
and 0.89 mW at FF (run ``views_c``, from the power report of the session
that writes each model). The cause of its difference from the sign-off's
2.09 mW was not traced. The macros' share of these figures rests on
their typical-only views and is an estimate.

Abstract
--------

The LEF abstract of run ``views_c`` gives the 368.496 x 186.300 um
outline, every signal pin on its layer and edge, and the VDD and VSS pins as
the M8 and M9 straps of the mesh. M1 to M7 are blocked over the whole
block, since signals, the lower straps and the macros fill them. The top may
route over the block on M8 and M9 between the block's straps, 16.8 um of
free width in each 21.6 um pitch, and must keep its own straps on those
layers in line with the block's.

Hand-off views
--------------

``make views`` writes every view from the routed database and GDS into
``build/marias_brg/views``. The views are generated and never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``marias_brg.gds``
     - the routed block with the kit's cell layouts merged, as the flow
       streams it. The SRAM macros have no layout in the kit.
   * - ``marias_brg.lef``
     - the abstract, as above
   * - ``marias_brg_func_{ss,tt,ff}.lib``, ``marias_brg_shift_{ss,tt,ff}.lib``
     - the timing models, as above
   * - ``marias_brg.v``
     - the routed, scan-stitched netlist for timing, without fill, decap and
       tap cells
   * - ``marias_brg_lvs.v``
     - the same netlist with every physical cell and the supply connections,
       for LVS
   * - ``marias_brg_{ss,tt,ff}.spef``
     - the parasitics extracted from the routed block. The kit has one set of
       extraction rules, so the slow (maximum RC), typical and fast (minimum
       RC) files hold the same extraction.
   * - ``marias_brg_func.sdc``, ``marias_brg_shift.sdc``
     - the constraints of each mode, as above
   * - ``model_compare.txt``
     - the comparison of each model with the block, and the mean clock
       arrivals

The SRAM macros have only a typical timing view, to which the block's
constraints add a 10% derate, and all timing figures through a macro are
estimates until a view at each corner exists.

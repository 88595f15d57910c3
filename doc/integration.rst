Chukar-BSD integration
======================

``chukar`` is the beamspace channel tracker and MMSE detector of one carrier, delivered as a hard block
that was closed flat on ASAP7 at 800 MHz at the end-of-life grade. The chip holds eight copies, one per
carrier. This guide gives what you need to place, power, clock and time the copies at the top. What the
ports carry and how the registers behave is in the Chukar-BSD interface document.

Views
-----

You build the views from the block's final database with ``make views``. Each step prints its progress,
and a missing input or a tool error stops the build. The views are written to ``build/chukar/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``chukar.gds``
     - Layout, a copy of the flow's final GDS
   * - ``chukar.lef``
     - Abstract with the outline, the pins and a blockage over the whole block on every layer it uses
   * - ``chukar.v``
     - Final netlist, without supply pins and without physical-only cells such as taps and fill
   * - ``chukar.spef``
     - Parasitics extracted from the routed wires
   * - ``chukar_ss.lib``, ``chukar_tt.lib``, ``chukar_ff.lib``
     - Timing models at the three sign-off corners, SS, TT and FF
   * - ``chukar_ss.latency``, ``chukar_tt.latency``, ``chukar_ff.latency``
     - Mean clock arrival at the registers, for each clock at that corner
   * - ``chukar_func.sdc``, ``chukar_shift.sdc``
     - The block's constraints in each mode, as the timer holds them after reading them at SS on the
       final database with clocks propagated

To build the views from another database, such as an ECO's, give it in ``VIEWS_DATABASE`` and choose a
folder of its own in ``VIEWS_DIR``. The GDS is taken from beside the database. The views are rebuilt
whenever the database's content changes.

The timing models are written one corner at a time, each in a session that has only that corner loaded,
with the parasitics of the SPEF. They are made from the functional constraints with ``scan_en`` left
free, so they also hold the setup and hold arcs of ``scan_en``. No driving cell is set at the
ports while they are written, so your own drivers and loads are the only ones counted at the top.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Model
     - Conditions
     - Late derates (cells, SRAMs)
     - Early derates (cells, SRAMs)
   * - ``chukar_ss.lib``
     - SS, 0.63 V, 100 C
     - 1.11, 1.16
     - 0.95, 0.90
   * - ``chukar_tt.lib``
     - TT, 0.70 V, 25 C
     - 1.11, 1.16
     - 0.95, 0.90
   * - ``chukar_ff.lib``
     - FF, 0.77 V, 0 C
     - 1.08, 1.13
     - 0.95, 0.90

Net delays are derated by 1.05 late and 0.95 early at every corner. The late derate includes aging, and at
FF it applies to the capture clock of hold checks. The kit has one set of extraction rules, so the same
SPEF serves every corner, as it does in sign-off.

Outline and pins
----------------

The die is 303.264 x 189.540 um with its origin at the lower left corner, and the core runs from
(1.728, 1.080) to (301.536, 188.460). The outline has been fixed since the RTL freeze. Every pin is
0.024 um wide and 0.240 um deep, sits on a track of its layer and touches the die edge. The north edge has
no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Layer
     - Ports, in order
     - Stretch of the edge
   * - West
     - M4
     - ``beam_valid``, ``beam_first``, ``beam_dmrs``, ``beam_data[0]`` to ``beam_data[47]``, south to
       north
     - From 10 um above the core's south edge to 55 um below its north edge, clear of the memories on
       the north side
   * - East
     - M4
     - ``sym_valid``, ``sym_first``, ``sym_data[0]`` to ``sym_data[95]``, south to north
     - Same as the west edge
   * - South
     - M5
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata`` (each
       from bit 0), ``apb_pready``, ``apb_pslverr``, ``presetn``, ``pclk``, ``scan_in[11]``,
       ``scan_out[11]``, ``rst_n``, ``scan_en``, then ``scan_in[0]``, ``scan_out[0]`` and so on to chain
       10, west to east
     - From 5 um east of the core's west edge to 5 um west of the core's middle
   * - South
     - M5
     - ``clk``
     - At the middle of the core

The pins are spread evenly over their stretch. Take the exact positions from ``chukar.lef``.

Ports and budgets
-----------------

Every input is sampled by a register of its clock domain, and every output comes from a register. The
budgets below are the input and output delays of the block's constraints. They count from the mean
arrival of the clock at the block's registers, not from the clock port. The timing models already contain
the block's clock insertion delay, so you time the ports against the models as they are.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 8 19 19

   * - Interface
     - Ports
     - Dir
     - Clock
     - Budget, ``func``
     - Budget, ``shift``
   * - Beam stream
     - ``beam_valid``, ``beam_first``, ``beam_dmrs``, ``beam_data[47:0]``
     - in
     - ``clk``
     - 560 ps max, 0 min
     - 560 ps max, 0 min
   * - Symbol stream
     - ``sym_valid``, ``sym_first``, ``sym_data[95:0]``
     - out
     - ``clk``
     - 625 ps max, 0 min
     - 625 ps max, 0 min
   * - APB request
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - 4 ns max, 0 min
     - 4 ns max, 0 min
   * - APB response
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 4 ns max, 0 min
     - 4 ns max, 0 min
   * - Scan, chains 0 to 10
     - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - ``clk``
     - 625 ps max, 0 min
     - 4 ns max, 0 min
   * - Scan, chain 11
     - ``scan_in[11]``, ``scan_out[11]``
     - in, out
     - ``pclk``
     - 4 ns max, 0 min
     - 4 ns max, 0 min
   * - Scan enable
     - ``scan_en``
     - in
     -
     - Held at 0
     - Held at 1
   * - Resets
     - ``rst_n``, ``presetn``
     - in
     - async
     - 1.25 ns from the port to the first synchronizer flop, no hold check
     - Same as ``func``

``apb_penable`` and ``apb_pwdata[31:16]`` are not read, and ``apb_prdata`` bits 18 to 21, 23, 26 to 29 and
31 are constant, so the models have no arcs for them.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

``clk`` and ``pclk`` are asynchronous. The block crosses between them only through its own
synchronizers, so it needs no timed path between them at the top.

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output, with
transitions held to 70 ps on data and 45 ps on clocks. Drive the inputs at least that strongly and keep
the transitions at the pins within the same limits.

Clock latency
-------------

Balance your clock tree so that the registers that exchange data with a copy are clocked at the copy's
mean register arrival. The figures below come from the routed database of ``full-08`` after its second ECO pass, the
database of the committed views; the release's views will give the final ones. The timing models also carry the
insertion delay of ``clk`` and ``pclk`` as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value
     - Printed by
   * - Mean arrival of ``clk`` and ``pclk`` at the registers, as the port budgets count it, at SS, TT
       and FF
     - ``clk`` 262.7, 214.4 and 188.3 ps; ``pclk`` 93.3, 76.3 and 67.2 ps (a port buffer beside
       ``pclk``)
     - ``make views``, in ``chukar_ss.latency``, ``chukar_tt.latency`` and ``chukar_ff.latency``
   * - Insertion delay of ``clk`` over every sink, SRAM clock pins included, at SS
     - 343.2 ps, late and derated (registers from 273.2 ps)
     - ``make report-physical``

Power
-----

The block has one supply net pair, ``VDD`` and ``VSS``. Its grid is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Layer
     - Direction
     - Width
     - Placement
   * - M1, M2
     - horizontal
     - 0.018 um
     - Rails along every row
   * - M8
     - horizontal
     - 0.08 um
     - ``VDD`` and ``VSS`` alternating, each net every 11.34 um, midway between two rails
   * - M9
     - vertical
     - 0.8 um
     - One ``VDD`` and ``VSS`` pair every 7.2 um, the two straps 1.2 um apart, over the whole height of
       the core, and a strap of one net beside each rail end that lies more than 1.5 um from that net's
       nearest strap (14 straps: at the core's sides and beside the memories' halos)

The M9 straps are the block's supply pins. The SRAMs' M4 supply pins are reached from the M9 pair above
them inside the block. Your grid must reach every M9 strap of every copy. The abstract blocks M9 over
the whole outline, so connect the straps from the Pad layer above through V9, for example with a macro
grid over each copy that connects Pad to M9.

Sign-off allows a static drop of 3% of the supply on each rail. The block takes 1% of it, from its M9
pins to its cells, and leaves 2% to your grid, from the supply bumps to the block's M9 pins. Sign-off
measures the block's own drop with the grid fed at its M9 pins, at the power of the workload, with each
SRAM counted at 2 mW, and holds it to the block's 1%. On the routed database of ``full-08`` after its second ECO
pass the worst drop is 5.49 mV (0.78%) on VDD and 4.80 mV (0.69%) on VSS, with averages of 0.31 and
0.28 mV, so your grid has at least 2% of the supply on each rail.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value (``full-08``, routed, after its second ECO pass)
     - Produced by
   * - Power of one copy on the workload, at TT
     - 80.3 mW (an estimate: the SRAMs are counted at 2 mW each)
     - ``make signoff``, the drop analysis
   * - Static drop inside the block, worst and average
     - VDD 0.78% and 0.04%, VSS 0.69% and 0.04% (estimates)
     - ``make signoff``, figure ``ir_drop_pct``

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and
asynchronous. Each is synchronized inside the block by two flops of its own clock, so you can drive them
from any source without timing them to either clock.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Requirement
   * - Both
     - Hold each reset low for at least 80 ns with both clocks running. A shorter reset is outside the
       specification, since a write can then take effect although it was answered with ``apb_pslverr``.
       No order is required between the two resets, and either can be asserted at any phase of either
       clock without deadlocking the handshake between the domains or splitting a write.
   * - ``rst_n``
     - The ``clk`` domain leaves reset two to three ``clk`` edges after ``rst_n`` rises, and accepts beats
       from the third edge. Start the first subcarrier four or more cycles after the release. The symbol
       stream carries zeros until a complete DMRS block has been processed and the next data symbol
       starts.
   * - ``rst_n``
     - An APB access that starts while the core is in reset, or in the two to three ``pclk`` cycles after
       it has left reset, completes with ``apb_pslverr`` and has no effect. Start the first access three
       or more ``pclk`` cycles after the core has left reset, which is after the third ``clk`` edge that
       follows the rise of ``rst_n``.
   * - ``presetn``
     - An access in the first ``pclk`` cycle after the release is held with ``apb_pready`` low and then
       served, unless the core is still in reset.

The Chukar-BSD interface document (Resets) describes what each reset does to the block's state.

Scan
----

The block has 12 scan chains, stitched by placement. Chains 0 to 10 are clocked by ``clk`` and chain 11
by ``pclk``, and no chain mixes clocks. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

To enter shift mode, set ``scan_en`` to 1 and run both clocks at a period of 10 ns or more. Every scan flop then shifts and
every clock gate is open. Set ``scan_en`` to 0 for functional operation. The models time ``scan_en``
against both clocks.

Every stage of a chain inverts, because the ASAP7 scan flops have only an inverted output, so a chain
inverts once for each flop. The length of each chain is listed in ``scan_chains.txt`` among the flow's
results (``build/chukar/results/asap7/chukar/base/scan_chains.txt``), and ``make scan-shift`` shifts a pattern through every chain of the final netlist.

Layers and keep-outs
--------------------

The block routes signals on M1 to M7, with the clock tree above the leaves on M6 and M7. Its power grid
uses the M1 and M2 rails and the M8 and M9 straps. The abstract blocks M1 to M9 over the block, so none
of your wires can pass over a copy. Route around the copies, and leave room at the west, east
and south edges to reach the pins on M4 and M5.

SRAM views
----------

The block holds eight SRAMs, four ``fakeram7_64x256`` and four ``fakeram7_256x32``. Their Liberty has
only a typical view, which is used at every corner. It is derated by 1.16 late and 0.90 early at SS
(1.13 late at FF), which gives them 10% of variation in place of the standard cells' 5%. The block's timing into and
out of the SRAMs and its power are therefore estimates, and so are the block's own drop figures. The
ports are registered, so the models' port arcs do not pass through an SRAM, but their clock arrivals
depend on the SRAMs' clock pin capacitance, which comes from the same typical view.

When SRAM views with real corners and power become available, the block must be closed again and its
views rebuilt.

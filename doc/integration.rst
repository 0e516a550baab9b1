Integration
===========

The demodulator is handed to the chip as one hard block, ``demod``, in IHP SG13G2. It is 3152 x 1970 um, runs on one core clock of 115.2 MHz at its west edge, takes a register clock phase and two resets beside it, and is powered through TopMetal2 straps that run across its whole width. Inside it are four copies of the hardened hypothesis engine ``hyp_engine`` and 11 SRAMs from the kit. This guide gives what you need to place, power, clock, reset and test the block, and to time it at its ports. What the ports and registers do is in the interface document, and the plan with its derived sizes is in the specification.

The figures below come from the signed-off build of the present RTL, runs engine-f14 and demod-r32 (runs/demod-r32.rst), which pass ``signoff run`` at both levels, and the hand-off views from ``make handoff RUN=demod-r32``. The engine's layout is byte for byte that of run engine-f13, which also passes ``signoff run --release``; the block's release reading has not been run.

Outline and orientation
-----------------------

The outline is a rectangle of 3152 x 1970 um (6.21 mm2, 1.6:1), fixed at RTL freeze (run demod-r5). Its origin is the south-west corner of the die, at (0, 0). The pins, the keep-out and the strap directions below are given for the block placed R0, with its pins on the west, north and south edges. A mirrored or turned placement moves all of them with it, and a turned one also turns the TopMetal2 straps from east-west to north-south.

The block was floorplanned for R0. The west edge then faces the front end and the clock controller, the west part of the north edge the fabric's AXI4-Lite port, the south edge the LDPC decoder, and the keep-out lies at the north-east corner. The east edge carries no signal pins.

Inside the outline, the eight accumulator banks stand in two rows across the middle, with the two north engines above them at the north edge and the two south engines below them at the south edge. The sample SRAM is in the north-west corner and the two symbol buffers with the back end in the south-east, under the keep-out. The specification (Floorplan) derives this arrangement.

Keep-out
--------

The keep-out is the square of 788 x 788 um at the north-east corner, from x = 2364 um to the east edge and from y = 1182 um to the north edge. It serves the chip's temperature and process monitor. The block puts no rows, no cells and no wiring on Metal1 to TopMetal1 there, and its TopMetal1 straps stop at the keep-out's edge. Only the block's TopMetal2 supply straps cross it, and nothing else may, so keep your own signal wiring out of the square as well.

The floorplan stage draws the keep-out as a placement blockage and as routing obstructions on Metal1 to TopMetal1. CI holds the placed block to it (no cell and no row inside), and the project's target check holds the routed block to it (no signal wire or via inside). In run demod-r22 the only shapes in the square are 21 TopMetal2 straps. The bank stack ends 1.06 um below the keep-out's lower edge (run demod-r20).

Pins
----

The block has 165 signal pins, 39 on the west edge, 115 on the north edge and 11 on the south edge. The floorplan stage places them evenly along each group's segment, in a fixed order, with neighbouring pins on alternating layers. A west pin is 1.0 x 0.2 um on Metal3 or Metal5, and a north or south pin 0.2 x 1.0 um on Metal2 or Metal4, each at the die boundary. The groups follow the order of the table, and the ports that share a name pattern follow in dictionary order (``s_axi_araddr[0]`` to ``[15]``, then ``s_axi_arready``, ``s_axi_arvalid`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 10 32 14 22 22

   * - Edge
     - Ports, in order along the edge
     - Index
     - Span (um)
     - Layers
   * - west
     - ``sample_valid``, ``sample_i[7:0]``, ``sample_q[7:0]``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 0 to 34
     - y = 24.78 to 931.56
     - Metal3, Metal5
   * - west
     - ``clk``, ``reg_phase``, ``rst_n``, ``reg_rst_n``
     - 35 to 38
     - y = 970.20 to 1000.02
     - Metal3, Metal5
   * - north
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``, ``irq``
     - 0 to 114
     - x = 145.44 to 419.04
     - Metal2, Metal4
   * - south
     - ``soft_valid``, ``soft_ready``, ``soft_data[7:0]``, ``soft_last``
     - 0 to 10
     - x = 2187.84 to 2424.48
     - Metal2, Metal4

West pins are counted from south to north, and north and south pins from west to east. The spans are those of run demod-r32's final database; since run demod-r23 the AXI pins stand on the north edge above the register logic instead of on the west edge that the requirement gives, because in front of the west edge's north half the sample SRAM blocks every layer below TopMetal1 and below it the pins congest the passage to the west column (the specification's floorplan gives the figures). The departure is listed in ``signoff/pending``. ``make handoff`` writes every pin's edge, index, layer and centre from the final database to ``demod_pin_order.csv``, and the engine's to ``engine_pin_order.csv``. Take the positions from the files that it writes. The soft-bit pins lie between the south engines and the symbol buffers, so their span follows the engines' width.

The ports, their clocks and their budgets are:

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Ports
     - Dir
     - Clock
     - Budget in mode ``func``
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - in
     - ``clk``
     - arrive by 3.5 ns
   * - ``reg_phase``
     - in
     - ``clk``
     - arrive by 3.5 ns
   * - ``soft_ready``
     - in
     - ``clk``
     - arrive by 4.8 ns
   * - ``soft_valid``, ``soft_data``, ``soft_last``
     - out
     - ``clk``
     - 4.8 ns of output delay
   * - ``irq``
     - out
     - ``clk``
     - 4.3 ns of output delay
   * - ``s_axi_*`` inputs
     - in
     - ``reg_clk``
     - arrive by 7.8 ns of the 17.36 ns period
   * - ``s_axi_*`` outputs
     - out
     - ``reg_clk``
     - 7.8 ns of output delay
   * - ``scan_in``
     - in
     - ``clk``
     - arrive by 3.5 ns
   * - ``scan_out``
     - out
     - ``clk``
     - 3.5 ns of output delay
   * - ``rst_n``, ``reg_rst_n``
     - in
     - async
     - none, see Resets
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - held constant in each mode
   * - ``clk``
     - in
     -
     - the clock, see Clocks

Every budget is counted from the mean clock arrival at the block's registers, with a minimum delay of 0, so a register outside that is clocked at that mean sees the whole budget. Every output is driven from a flip-flop.

Supplies
--------

The block has one supply domain with the nets ``VDD`` and ``VSS``, timed at 1.08 V (slow), 1.20 V (typ) and 1.32 V (fast). Its supply pins are TopMetal2 straps that run east to west over the whole width of the die, keep-out included, and every strap is a pin of its net. Join them where they meet the west and the east edge, by continuing them on TopMetal2 at the same positions. Below them the grid is the block's own.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Layer
     - Direction
     - Width, pitch
     - Use
   * - TopMetal2
     - east-west
     - 2.2 um, 75.6 um a net
     - Supply pins. 26 straps of each net, ``VDD`` at y = 62.74 + 75.6 k um and ``VSS`` at y = 24.94 + 75.6 k um for k = 0 to 25 (run demod-r22). They reach both the west and the east edge.
   * - TopMetal1
     - north-south
     - 2.2 um, 75.6 um a net
     - Core grid below the pins. Stops at the keep-out. Crosses the engines and joins their Metal5 straps.
   * - Metal5
     - east-west
     - 2.0 um, 60 um
     - Over the ten two-port SRAMs, joining their Metal4 supply pins to TopMetal1. Kept narrow because the crossbar buses cross the banks on Metal5.
   * - TopMetal1
     - east-west
     - 2.2 um, 30 um
     - Over the sample SRAM, which is turned R90, joining its Metal4 supply pins.
   * - Metal1
     - east-west
     - 0.44 um
     - Cell rails.

Each engine has its own grid of Metal1 rails, Metal4 straps running north to south (1.6 um every 80 um) and Metal5 straps running east to west (4.0 um every 40 um), which are its supply pins. Each SRAM's ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and its ``VSS!`` joins ``VSS``. The rows hold plain fill cells and no decoupling cells, because the kit's decap cells break rule M1.b.

The static IR-drop limit of 3% is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Level
     - Limit
     - Static drop
     - Run
   * - Assembled block, its own grid
     - 2%
     - 0.294% (3.52 mV)
     - demod-r32
   * - Engine, its own grid
     - 1%
     - 0.038%
     - engine-f14
   * - Both
     - 3%
     - 0.332%
     - demod-r32 with engine-f14

Sign-off computes the drop with ideal supplies on the TopMetal2 straps, so the drop in your grid up to those straps comes on top of these figures. The power behind them is 77.05 mW (the SRAMs 3.2 mW and the four engines 19.9 mW of it), at the typical corner on the testbench's workload run (run demod-r32). Both figures are estimates, for the reasons given under SRAM views.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 12 24

   * - Clock
     - Source
     - Period
     - Mode
     - Mean arrival at the registers, slow
   * - ``clk``
     - port ``clk``
     - 8.68 ns
     - ``func``
     - 4.232 ns (run demod-r32)
   * - ``reg_clk``
     - output of the register clock gate, enabled by ``reg_phase``
     - 17.36 ns
     - ``func``
     - 4.112 ns (run demod-r32)
   * - ``scan_clk``
     - port ``clk``
     - 40 ns
     - ``shift``
     -

The core clock enters at the ``clk`` pin, at the middle of the west edge (y = 970.20 um, Metal3). The block's own tree starts at that pin, and its trunk runs east along the channel between the bank rows and branches to the engines' clock pins, the west column and the back end. The block is therefore a clock sink whose registers see the clock about 4.5 ns after its ``clk`` pin at the slow corner. Balance your registers that talk to the block to that arrival, because the port budgets are counted from it. Architectural clock gates (``sg13g2_slgcp_1``) sit at each engine's root, at the correlator and at the back end, and each is opened by ``scan_en``.

The register clock is made inside the block. ``reg_clk`` is ``clk`` passed through a latch-based clock gate in ``clock_reset`` whose enable is ``reg_phase`` and whose test enable is ``scan_en``. When ``reg_phase`` is high in a ``clk`` cycle, the next rising edge of ``clk`` is also a rising edge of ``reg_clk``. Your clock controller must drive ``reg_phase`` from a ``clk`` register, high in every second cycle, in the cycle before each rising edge of the fabric's 57.6 MHz clock. The block's register clock is then in phase with the fabric's whatever the resets do, and the AXI4-Lite paths have their budget of 7.8 ns at each end of the 17.36 ns period. ``reg_phase`` is timed against ``clk`` like a sample input (3.5 ns). The constraints describe ``reg_clk`` as a generated clock at the gate's ``GCLK`` pin (``u_clock_reset.u_reg_gate.u_cell/GCLK``) with the edges 1, 2 and 5 of ``clk``, so it keeps the high pulse of ``clk``. Every path between ``clk`` and ``reg_clk`` is timed as synchronous, without exceptions. If ``reg_phase`` stays low, ``reg_clk`` stops and the AXI4-Lite port does not answer, while the core runs on.

The AXI4-Lite master must run on the fabric's 57.6 MHz clock, with its registers clocked at the arrival of ``reg_clk`` inside the block (4.112 ns at slow on average in run demod-r32).

Resets
------

Both resets are active low and may change at any time. Each passes through its own two-flop synchronizer on ``clk``, which takes the reset as data, so both of its edges reach the logic at a ``clk`` edge. The logic enters reset at the second rising edge of ``clk`` after the input falls and leaves it at the second rising edge after the input rises. Because the synchronizers have no clear of their own, ``clk`` must run while a reset is low. A reset that falls and rises while ``clk`` is stopped has no effect, and at power-up the block's state is unknown until two rising edges of ``clk`` have passed with the reset low.

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - Reset
     - Minimum low
     - Clears
     - While it is in reset
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The core: a running attempt or frame, the correlator, engines, crossbar and back end, interrupt flags, counters and results. The SRAM contents and the register-domain settings are kept.
     - Samples are ignored, ``soft_valid`` and ``irq`` are low, and an AXI4-Lite access to a core register or the accumulator window completes with SLVERR and data 0.
   * - ``reg_rst_n``
     - 4 ``clk`` cycles
     - The register domain: every setting returns to its reset value, ``IRQ_ENABLE`` becomes 0 and an AXI4-Lite transfer in flight is dropped. A running attempt or frame and every core result are kept.
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low.

To start the block, run ``clk`` and ``reg_phase``, hold both resets low for at least 4 ``clk`` cycles, and release them together or in either order. Each reset may also be pulsed alone during operation, and the interface document (Resets) gives what the other domain then keeps. After ``rst_n`` rises, the first sample accepted is the one whose strobe is sampled after the edge where the core leaves reset. After ``reg_rst_n`` rises, a master may raise a valid in the next cycle and is served once the synchronizer releases the register domain. The first access to a core resource after ``rst_n`` rises can still get SLVERR, because the two resets are synchronized separately.

With ``test_mode`` at 0, each reset pin reaches only the data input of its synchronizer's first stage, and the constraints bound that wire to one ``clk`` period inside the block. The resets need no timing against a clock outside the block. In test mode the synchronizers are bypassed, as Test describes.

Test
----

The block has full scan with mux-D flops, eight chains and one shift mode. Functional operation holds ``scan_en`` and ``test_mode`` at 0. Shift holds both at 1, with the scan clock of 40 ns (25 MHz) on the ``clk`` pin. ``scan_en`` opens every clock gate, the register clock's included, so every flop shifts on ``scan_clk``. ``test_mode`` takes ``rst_n`` and ``reg_rst_n`` straight to every flop's clear, past their synchronizers, so hold both resets high while the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 18 44

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clock on ``clk``
     - Resets
   * - ``func``
     - 0
     - 0
     - ``clk``, 8.68 ns
     - through the synchronizers
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, 40 ns
     - straight to the flops, held high

Chain k (0 to 7) runs from ``scan_in[k]`` through 521 or 522 of the top's flops and a lockup latch into chain k mod 2 of engine k / 2 (rounded down), whose 524 flops end at the engine's ``scan_out`` and so at the block's ``scan_out[k]``. A chain holds 1,045 or 1,046 flops (run demod-r32), and lockup latches stand where a chain crosses from one branch of the clock tree into another. The synchronizers' flops lead their chains, so no chain ends on a synchronizer's first stage. The stitch stage lists every element of every chain in shift order from ``scan_in``, in ``build/demod/reports/scan_chains.txt`` (the engines' elements as ``INSTANCE/NAME``) and ``build/engine/reports/scan_chains.txt``. ``make handoff`` does not copy these lists, so take them from the build.

In run demod-r32 every chain traced from ``scan_in`` to ``scan_out`` as the chain report gives it and flushed bit for bit at 40 ns on the final netlists, with ``scan_in`` changed and ``scan_out`` read at the falling edge. Shift setup has +17.365 ns at slow and shift hold +0.082 ns at fast, and the shift port skew is 0.382 ns against 1.2 ns.

The project constrains and simulates the shift alone. It has no capture-mode constraints and no test patterns, and sign-off compares the netlist with the RTL only with ``scan_en`` and ``test_mode`` at 0. The SRAMs are not on the chains, and their wrappers tie the BIST inputs inactive, so the block gives no memory test access.

Constraints and corners
-----------------------

The block's constraints are arranged by mode, in one SDC for each. ``make handoff`` writes them for each corner as ``demod_<mode>_<corner>.sdc`` in ``build/handoff/demod/``, standing alone. The project's own files take the mean clock arrival at the registers from the sign-off tool. The hand-off files name the clock pin that arrives nearest that mean at their corner as the budgets' reference pin, so they read in any STA tool without it and hold for that corner alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Both modes
   * - Uncertainty
     - 0.26 ns setup, 0.05 ns hold, on every clock
   * - On-chip variation
     - 5% on cell and net delay, late 1.05 and early 0.95
   * - Drivers and loads
     - every input driven by ``sg13g2_buf_4``, every output loaded with 10 fF
   * - Mode pins
     - ``scan_en`` and ``test_mode`` set by case analysis (0 in ``func``, 1 in ``shift``)
   * - Port budgets
     - as in the pin table, counted from the mean arrival of ``clk`` and ``reg_clk`` in ``func`` and of ``scan_clk`` in ``shift``, where the functional budgets stand too
   * - Resets
     - input delay 0 on ``clk`` (``scan_clk`` in ``shift``), a path-delay bound of one period ignoring clock latency, and no hold check
   * - Engine inputs
     - a path-delay bound of 3.5 ns, ignoring clock latency, to every engine input pin, which stands for the engines' input budget

Replace the drivers and loads with your own where you time the block in the chip. The engine inputs' bound is internal. It reads 3.5 ns less the engine view's setup time, from the launching register's own clock, which is why the project holds the engines' budgets by flat timing as well (see Engine abstract and budgets).

Sign-off times both modes at three corners.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Standard cells
     - SRAMs
     - Engine views
     - Parasitics
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``hyp_engine_slow.lib``
     - nominal capacitance x 1.12
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``hyp_engine_typ.lib``
     - nominal
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - ``hyp_engine_fast.lib``
     - nominal capacitance x 0.88

The kit's extraction rules are nominal only, so the slow and fast parasitics scale the nominal capacitance. The handed-over ``final.spef`` is the nominal extraction. The targets ask for setup at slow and for hold at slow and fast, and sign-off reports every corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack (ns), run demod-r32
     - slow
     - typ
     - fast
   * - ``func`` setup
     - +0.256
     - +1.447
     - +2.130
   * - ``func`` hold
     - +0.205
     - +0.135
     - +0.082
   * - ``shift`` setup
     - +17.365
     - +18.223
     - +18.743
   * - ``shift`` hold
     - +0.205
     - +0.135
     - +0.082

Engine abstract and budgets
---------------------------

The engine is handed over as its abstract (``hyp_engine.lef``), its timing views at the three corners (``hyp_engine_slow.lib``, ``hyp_engine_typ.lib``, ``hyp_engine_fast.lib``, written from the routed engine without input drivers), its GDS, netlist and functional SDC. It is 838.08 x 480.06 um (run engine-f14), with all 332 signal pins on its south edge on Metal2 and Metal4, the clock pin in the middle, and its supply pins on Metal5. The abstract obstructs Metal1 to Metal4 and carries antenna figures for its pins. In the block the north engines are placed R0 and the south engines MX, so the pins of every copy face the banks, in the same order, and the two engines of a row stand 39.84 um apart (run demod-r32).

One set of port budgets holds at all four placements. Every engine port is registered at the engine's side, and each budget is counted from the mean clock arrival at the engine's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 20 20

   * - Engine ports
     - Dir
     - Budget at the engine's pin
     - Top's share
     - Flat timing, run demod-r32
   * - ``ret_data``, ``corr_*``, ``cfg_*``, ``eng_start``, ``eng_abort``, ``rst_n``, ``scan_in``
     - in
     - arrive by 3.5 ns after the edge
     - 3.5 ns from its register
     - latest 2.979 ns at slow, earliest +0.034 ns at fast
   * - ``req_*``, ``cand_*``, ``eng_done``, ``eng_saturated``, ``scan_out``
     - out
     - valid by 4.0 ns after the edge
     - 8.68 - 4.0 - 0.26 = 4.42 ns to its register
     - required from 5.663 ns at slow, no hold needed past -0.023 ns at fast

The engine's own SDC states these as an input delay of 3.5 ns and an output delay of 4.68 ns. It takes the mean clock arrival from the sign-off tool, as the project's top-level files do. Sign-off times the top with the engines as their Liberty views, so its figures for paths that end or start inside an engine rest on the abstract. The project's flat timing, on the netlists and extracted parasitics of both levels, gives the figures in the table. In the same run each engine's registers were clocked within 0.276 ns of the top's registers that talk to them at slow (engine 2) and 0.133 ns at fast (engine 2), and the four engine clock pins within 0.095 ns of each other at slow and 0.039 ns at fast.

Latency table
-------------

Read data reach every engine from every bank six cycles after the request. The crossbar is a fixed rotation without arbitration, so the latency is the same for all 32 engine-bank pairs, and no stage can be added to it. The testbench run ``test=latency`` checks the six cycles at the engines' ports for every pair. The latency table (Read path slack), generated from flat timing, gives the worst request and return slack of each pair at both corners. In run demod-r32 every pair meets setup and hold. The worst return setup is +0.381 ns at slow (engine 0 and bank 6), request setup is at least +2.555 ns at slow, and request and return hold at fast are at least +0.082 ns and +0.135 ns.

SRAM views
----------

The block holds 11 SRAMs from the kit's ``sg13g2_sram`` library, each behind a wrapper that ties its delay inputs (``A_DLY``, and ``B_DLY`` on the two-port macro) to 1 and its BIST inputs inactive.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Macro
     - Count
     - Use
     - Size and orientation
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 10
     - 8 accumulator banks, 2 symbol buffers
     - 685.49 x 219.77 um. North bank row R0, south row MX, symbol buffers MX below and R0 above
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - sample buffer
     - 784.48 x 64.36 um, R90 in the north-west corner

The kit ships Liberty views of both macros at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C``, with timing tables at each corner. It has no view at -40 C, so the fast corner pairs the SRAMs at -55 C with standard cells at -40 C, and fast-corner hold at the SRAM pins rests on that mixed corner. The macros' internal power is given as scalars, without slew or load, and the block's power is taken at the typical corner alone. The LEF abstracts give the pins with their antenna figures, obstructions on Metal1 to Metal4 and the supply pins on Metal4, but no supply grid inside the macro. The IR-drop analysis therefore stops at the SRAMs' supply pins, and DRC and LVS treat the SRAMs as the kit's black boxes, unchecked inside. Some of the SRAMs' leaf cells are empty in the kit's own GDS, and the block's GDS keeps them as the kit has them (run demod-r4).

The power of 77.05 mW and the IR-drop figures are therefore estimates. So are the fast-corner hold figures at the SRAM pins, and the top's sign-off figures for paths through the engines, which rest on the engine's abstract.

Hand-off files
--------------

``make handoff RUN=NAME`` collects the views of a signed-off run in ``build/handoff/`` with a manifest: for the block and for the engine the GDS, abstract, netlist, Liberty and SPEF of each corner and stand-alone SDC of each mode and corner, with the engine's port budgets, the edge pin orders and the latency table. The hand-off document (Hand-off views) lists each file and how it is made. For run demod-r32 it wrote 35 files, and the stand-alone SDC times both final databases to the project's figures within 1 ps at every mode and corner. ``doc/handoff/`` keeps the latency table and both pin orders from that set.

Known weaknesses and open items
-------------------------------

One own target is open, the pin edges: the AXI4-Lite and ``irq`` pins stand on the north edge instead of the west edge (see Pins). The strict reading of the block's GDS under a stricter copy of the kit's antenna deck reports no gate in run demod-r32, and the four engines' clk pins spread 0.095 ns at slow against the project's 0.300 ns.

The other weaknesses that concern you, from the README's Status section and the runs:

- The block's global route ended with an overflow of 7 before detailed routing in run demod-r32; the detailed route resolved it with 0 markers.
- The engine's rebuilds gave two layouts until the scan-repair stage stopped running ``optimize_mirroring`` (run engine-f10); since then each rebuild from the same inputs gave one layout (runs engine-f12 to engine-f14 of the present RTL), but detailed placement and the tree stage still run it.
- The repair after routing and its ECO time the nets that they create without wires, with fixed margins of 0.10 ns for hold and 0.1 ns for setup (the specification's ECO margins derive them). The budget stage keeps a margin of 0.03 ns for the engines' ports and left none short of it in run demod-r32; flat timing passes every port.
- An antenna round of the flow routes each net that takes a new diode again with congestion allowed, and only the flow's last session reads slew and capacitance after it, in one round, on the previous stage's extraction. In run demod-r32 it found one net and routed it again in a corridor, and sign-off found no pin over a limit.
- The tree stage can delay an early engine's clk pin to its partners but cannot advance a late one: engine 2's partners arrive 0.276 ns before it at slow after routing (run demod-r32), within the boundary skew of 0.3 ns.
- The sample SRAM's clock arrives 0.059 ns after its capture registers' mean at slow, as the repair stage read it on the routed database of run demod-r32.
- Sign-off of run demod-r32 notes that metal density was not checked, and the flow inserts no metal fill, so fill and density are left to the chip.
- The power and IR-drop figures are estimates at the typical corner, for the reasons under SRAM views.

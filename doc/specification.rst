Specification
=============

The block acquires the VL-SNR extended header of a DVB-S2X frame and then demodulates the spread frame that follows. It is built in IHP SG13G2 and runs on one core clock of 115.2 MHz (8.68 ns). Matched-filtered samples arrive at 7.2 MS/s, two per symbol, so one sample comes every 16 core cycles. The register interface is AXI4-Lite on a register clock of 57.6 MHz that is gated from the core clock inside the block. The block holds 11 SRAMs and four copies of one hardened partition, the hypothesis engine.

What you see at the ports and in the registers, with the exact arithmetic, is in the interface document. The units and the cycle timing between them are in the microarchitecture document. This document gives the targets, the plan of the block, and the derivation of its main sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock ``clk``
     - 8.68 ns at slow, 1.08 V, 125 C, with 5% OCV; hold also at fast
   * - Register clock ``reg_clk``
     - 17.36 ns, gated from ``clk``, synchronous to it
   * - Scan clock ``scan_clk``
     - 40 ns on port ``clk``, mode ``shift``
   * - Uncertainty
     - 260 ps setup, 50 ps hold
   * - Modes
     - ``func`` (``scan_en`` = ``test_mode`` = 0) and ``shift`` (both 1); full scan and clock gating
   * - Input and output delay
     - ``sample_*`` 3.5 ns, ``soft_*`` 4.8 ns, ``irq`` 4.3 ns, ``s_axi_*`` 7.8 ns of 17.36 ns
   * - Starting utilization
     - 52% at both levels
   * - Channels between partitions
     - at most 40 um
   * - Layers
     - engine: Metal1 to Metal4 signals, Metal5 grid; top: Metal1 to Metal5 signals, TopMetal1 and TopMetal2 supply
   * - Static IR drop
     - 3% in all: 2% for the top and 1% inside an engine
   * - Bank read latency
     - read data at the engine six cycles after the request, from every bank
   * - Throughput
     - every hypothesis cell updated in each 1,024-cycle segment

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 24 24

   * - Level
     - Top module
     - Sign-off name
     - Signal layers
     - Supply layers
   * - Assembled block
     - ``demod``
     - ``demod``
     - Metal1 to Metal5
     - TopMetal1, TopMetal2
   * - Hypothesis engine (4 copies)
     - ``hyp_engine``
     - ``engine``
     - Metal1 to Metal4
     - Metal5

Data flow
---------

Samples are written four to a word into the 64x64 sample SRAM, which holds the last 256 samples. A segment is 32 header symbols, 64 samples or 1,024 cycles, and the 990-symbol header gives 31 segments, the last one 30 symbols long.

The partial correlator correlates each segment with the header's chips at 64 timing offsets. A pi/2-BPSK chip only swaps and negates I and Q, so it needs no multiplier. Offsets are computed in pairs from shared word reads. A pair covers 64 consecutive samples, which span 16 words, or 17 when the first sample lies inside a word, so the schedule gives every pair 17 read slots: 544 reads and 16 writes in a segment's 1,024 cycles. One result is broadcast every 16 cycles to the four engines, through an equal number of register stages, so that the engines run in lock step.

Each engine owns 16 frequency hypotheses. In cycle k of a 16-cycle frame it updates hypothesis k: it derotates the broadcast result by the hypothesis phasor, rounds it to 1/8, reads the accumulator cell, adds with saturation and writes the cell back eight cycles after the read. On the last segment it also squares the cell and keeps the four strongest cells in a sorted list. The rotator and the squares lie outside the read-modify-write loop, so they are pipelined as deep as timing needs.

The control merges the four lists, compares the best cell with the threshold and reports lock or no lock by interrupt. After lock it reads the best cell to get the header phase, and the back end takes over: it despreads the symbol pairs, removes the acquired frequency with its NCO, estimates the phase on each pilot block, filters it with a second-order loop whose frequency term corrects the NCO, interpolates between pilot blocks, derotates the data held in two symbol buffers and sends soft bits to the decoder.

Header chips
------------

The standard's header table is not available to the project. The chips are therefore defined by a 15-bit PRBS (x^15 + x^14 + 1, all ones at the start), which stands in for the table. The RTL holds the 990 chips as a constant table. Another table of the same length changes neither timing nor area.

Hypothesis count
----------------

The hypothesis count H is the package constant ``HYP_COUNT``. The plan sets it to 16 and accepts 8 to 16. It is chosen after the first synthesis to bring the engine nearest 15,000 cells. The first synthesis and the choice are recorded in the run table.

Accumulator banks and crossbar
------------------------------

The 4 x 16 x 64 = 4,096 cells, one 32-bit word each, live in eight two-port 512x32 banks. Cell (e, h, t) is in bank (h + 2e) mod 8 at address {e, h[3], t}, so in any cycle the four engines use four different banks and no engine waits. The crossbar is a fixed rotation that follows the frame cycle. Port A of each bank reads and port B writes. The write data for a read come eight cycles after it and take the same crossbar path, because 8 is a multiple of the rotation period. They land on {e, h[3], t} while port A reads {e, ~h[3], t}.

The return path is one 32-bit lane for each engine and one for the readout port. Each bank slice gates its captured read data onto the lane of the requester it serves, and the lane ORs the slices along the channel. A cut across the channel therefore carries 4 x 42 + 42 request wires and 4 x 32 + 32 return wires, 370 in all.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Stage
     - Edge
     - Register
     - Place
   * - E0
     - 0
     - request
     - engine, at its pins
   * - P1
     - 1
     - engine tap
     - top, in the strip next to the engine
   * - S2
     - 2
     - bank slice, after the 5:1 select
     - top, at the SRAM pins
   * - M3
     - 3
     - SRAM input
     - macro
   * - S4
     - 4
     - read data capture
     - top, at the DOUT pins, no logic in between
   * - P5
     - 5
     - engine tap, at the end of its return lane
     - top, in the strip next to the engine
   * - E6
     - 6
     - read data
     - engine, at its pins

Read data reach every engine from every bank at edge 6, the most that the targets allow, so no stage can be added and distance has to be won in the floorplan.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The kit's slow Liberty gives the bank a clock-to-DOUT of 6.56 to 6.78 ns, about 6.70 ns at the expected load, or 7.04 ns with the 5% derate. The S4 capture therefore has

    8.68 - 0.26 - 7.04 = 1.38 ns

for the wire, the flop's setup and clock skew. Each S4 flop is a plain scan flop placed within about 100 um of its DOUT pin.

The S2 flops drive the SRAM inputs, which need 0.85 to 1.04 ns of hold at the slow corner against about 0.4 ns of clock-to-output. About 500 inputs take delay cells, for which the strips next to the banks keep room. Setup there has about 7 ns to spare.

Long hops
~~~~~~~~~

P1 to S2 and S4 to P5 are the long hops: at most about 2.6 mm each, including the jog from an engine's pins to its bank gap, with one select or one lane each. Each needs about 1 ns of repeated wire and 1 ns of logic, inside a full cycle.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Every engine port is registered at the engine's side. Inputs must arrive by 3.5 ns after the clock edge and outputs must be valid by 4.0 ns. The engine therefore sees an input delay of 3.5 ns and an output delay of 8.68 - 4.0 = 4.68 ns. The top has 3.5 ns from its flop's clock edge to an engine input pin, and

    8.68 - 4.0 - 0.26 = 4.42 ns

from an engine output pin to its own flop, both counted from the mean clock arrival.

The one set of budgets holds at all four placements, because the top places its P1 and P5 taps and the last broadcast stage in the strip next to each engine's pin edge, at the same place relative to every engine.

Multipliers
~~~~~~~~~~~

The rotator's 14 x 12 products and the 16 x 16 squares do not fit one cycle at the slow corner with scan flops, derates and uncertainty, so the RTL pipelines them from the start. Placed timing should come within 5% of the period (WNS no worse than -0.43 ns) before the first full pass.

ECO margins
~~~~~~~~~~~

The ECO on the routed top repairs hold in ``shift`` at fast and setup in ``func`` at slow, each to a fixed margin over the flow's own timing: 0.10 ns for hold (``route_eco_hold_margin``) and 0.1 ns for setup (``route_eco_setup_margin``). A margin has to cover the gap between what the repairing session reads when it ends and what sign-off then reads on the final database. That gap has two parts. One is the timing gap on a single database, where the flow and sign-off read the same extraction but load it differently. The other is the change that the later sessions make to repaired paths with their sizing, buffers and routes.

The first table gives the flow's figure at the end of the session that last repaired each mode and corner, as the run records give it, against sign-off's figure on the final database. The gap is the flow's figure less sign-off's, so a positive gap is what a margin must cover. Demod-r13 and demod-r14 ran before the flow's extraction took sign-off's cut resistances and capacitance scale (demod-r15). Demod-r21 and demod-r22 kept the hold session of demod-r20's ECO, and their setup figures come from the budget stage. Demod-r19's ECO timed engine-f7's views and its sign-off engine-f8's, which differ in the fourth decimal.

.. list-table:: At the end of the repairing session (ns)
   :header-rows: 1
   :widths: 20 10 22 16 16 16

   * - Run
     - Corner
     - Mode, check
     - Flow
     - Sign-off
     - Gap
   * - demod-r13
     - slow
     - func, setup
     - +0.030
     - -0.063
     - +0.093
   * - demod-r14
     - slow
     - func, setup
     - +0.055
     - -0.057
     - +0.112
   * - demod-r19
     - slow
     - func, setup
     - +0.280
     - +0.297
     - -0.017
   * - demod-r20
     - slow
     - func, setup
     - -0.177
     - -0.177
     - 0.000
   * - demod-r21
     - slow
     - func, setup
     - +0.087
     - +0.087
     - 0.000
   * - demod-r22
     - slow
     - func, setup
     - +0.093
     - +0.093
     - 0.000
   * - demod-r13
     - slow
     - func, hold
     - +0.175
     - +0.010
     - +0.165
   * - demod-r19
     - slow
     - func, hold
     - +0.152
     - +0.152
     - 0.000
   * - demod-r20
     - slow
     - func, hold
     - +0.222
     - +0.222
     - 0.000
   * - demod-r21
     - slow
     - func, hold
     - +0.219
     - +0.219
     - 0.000
   * - demod-r22
     - slow
     - func, hold
     - +0.222
     - +0.222
     - 0.000
   * - demod-r13
     - fast
     - shift, hold
     - +0.050
     - -0.027
     - +0.077
   * - demod-r14
     - fast
     - shift, hold
     - +0.080
     - +0.006
     - +0.074
   * - demod-r19
     - fast
     - shift, hold
     - +0.080
     - +0.004
     - +0.076
   * - demod-r20 to demod-r22
     - fast
     - shift, hold
     - +0.080
     - +0.054
     - +0.026
   * - demod-r19
     - slow
     - shift, hold
     - +0.189
     - +0.152
     - +0.037
   * - demod-r20 to demod-r22
     - slow
     - shift, hold
     - +0.215
     - +0.219 to +0.222
     - -0.007 to -0.004

The second table separates the first part. Each database that sign-off read was timed again in the way of the flow's own sessions: the ECO's hold session for ``shift`` (both corners, the SDC read before the extraction), its setup session for ``func`` at slow. Demod-r18's row is its second route's database, which sign-off read before that run's ECO, and demod-r11's is that run's final database before and after the extraction change.

.. list-table:: On one database (ns)
   :header-rows: 1
   :widths: 20 10 22 16 16 16

   * - Run
     - Corner
     - Mode, check
     - Flow
     - Sign-off
     - Gap
   * - demod-r11, old extraction
     - slow
     - func, setup
     - +0.029
     - -0.061
     - +0.090
   * - demod-r11
     - slow
     - func, setup
     - -0.061
     - -0.061
     - 0.000
   * - demod-r19
     - slow
     - func, setup
     - +0.297
     - +0.297
     - 0.000
   * - demod-r20
     - slow
     - func, setup
     - -0.177
     - -0.177
     - 0.000
   * - demod-r22
     - slow
     - func, setup
     - +0.093
     - +0.093
     - 0.000
   * - demod-r18
     - fast
     - shift, hold
     - -0.207
     - -0.160
     - -0.047
   * - demod-r19
     - fast
     - shift, hold (AXI inputs)
     - +0.073
     - +0.085
     - -0.012
   * - demod-r20
     - fast
     - shift, hold
     - -0.006
     - +0.054
     - -0.059
   * - demod-r22
     - fast
     - shift, hold
     - -0.006
     - +0.054
     - -0.059
   * - demod-r18
     - slow
     - shift, hold
     - -0.156
     - -0.101
     - -0.055
   * - demod-r20
     - slow
     - shift, hold
     - +0.137
     - +0.222
     - -0.085
   * - demod-r22
     - slow
     - shift, hold
     - +0.137
     - +0.222
     - -0.085

Functional hold reads the same in both at slow from demod-r18 on, and at fast with the fast corner alone on the databases of demod-r18, demod-r19, demod-r20 and demod-r22. Over both tables, setup gaps lie between -0.017 and 0.000 ns since demod-r15 and between +0.090 and +0.112 ns before it, and the shift-mode hold gaps at fast lie between +0.026 and +0.077 ns at the end of the session and between -0.059 and 0.000 ns on one database.

The shift-mode gap on one database comes from the reference pin of the port delays. The SDC's ``at_mean_arrival`` gives every port delay the register nearest the mean clock arrival as its reference pin. Sign-off reads the extraction before the SDC and loads one corner at a time. The flow's sessions read the SDC first, so they rank the registers without wires, and the register that they take lies away from the real mean: on demod-r22's database the session took ``list_mag[84]``, whose early arrival at fast is 0.059 ns before that of sign-off's register. With both corners loaded, ``at_mean_arrival`` takes one register for both, nearest the mean at either corner, which on demod-r18's database still read -0.146 ns at fast against sign-off's -0.160 ns. Read with the extraction first and the fast corner alone, the four databases gave sign-off's figure on the AXI inputs exactly (-0.160, +0.085, +0.054 and +0.054 ns). The two figures of demod-r19 that seemed to disagree, +0.015 ns in the flow and -0.160 ns in sign-off, belong to two databases. Between them the ECO's first route had routed ``net19084`` again, a tree net ahead of the register clock's gate with 2,030 um of guides for a span of 371 um, and the gate's clock came 0.225 ns earlier at fast.

Setup gives no gap to cover since demod-r15: on one database the flow reads sign-off's figure, and on demod-r11's database the extraction change alone closed a gap of +0.090 ns, the kind of gap that the present margin was set for (demod-r13). What the setup margin still covers is the repair's own estimate, in which its new nets have no wires. That estimate fell by 0.011 ns once routed in demod-r19's ECO, by 0.079 ns in demod-r18's final session (429 cells changed), and by 0.279 ns in demod-r20's ECO, where one new net was routed round bank 6, a detour that corridors and buffers must mend. So the setup margin stays at 0.1 ns, the largest fall outside a detour (0.079 ns) with 0.02 ns to spare.

Hold in ``shift`` at fast gives the largest gap, +0.077 ns (demod-r13), with +0.074 and +0.076 ns in demod-r14 and demod-r19. On the four databases that could be timed again the part on one database was never positive, so that gap is the later sessions' change: in demod-r19 it lies on the input of the lockup latch ``scan_lockup_5_6``, a path without a port delay, which the flow and sign-off read alike on the final database (+0.004 ns). With an allowance of 0.02 ns, about a quarter of the largest gap, for changes that four ECOs may not show, the hold margin is 0.10 ns.

Once the hold session reads the extraction first and times ``shift`` at fast alone, its gap on one database is 0.000 ns. The derived margin stays at 0.10 ns, because that part only ever made the flow pessimistic. Port paths then lose the extra margin that the early reference register gave them (up to 0.059 ns at fast and 0.085 ns at slow on demod-r20's and demod-r22's databases), so they are repaired to the margin and no further. A session that keeps both corners loaded adds 0.014 ns (demod-r18) to the allowance.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than it is tall, fixed at RTL freeze. The RTL is frozen, and at 52% flat utilization the synthesized areas give a die of 3152 x 1970 um (6.21 mm2) with a keep-out of 788 x 788 um. A later RTL change needs a reason from a report, a review or a failing test; the one made since the freeze keeps the sample counter's incremented count as a net of its own, for a setup miss at the sample port in the sign-off timing report of run demod-r7, and leaves the function unchanged. Utilization is counted flat: the standard cells of both levels from synthesis with scan flops, before the tree and repair, plus the SRAMs, over the top's core less the keep-out. An engine's own utilization is its cells over its core. Both start at 52%.

The first estimate is 1.84 mm2 of cells (76,000 cells at about 24 um2 with scan) plus 1.56 mm2 of SRAM over 6.50 mm2. That gives a die of 3.40 x 2.125 mm and a keep-out of 0.85 x 0.85 mm at the north-east corner, a quarter of the width on each side, whose lower edge is at y = 1.275 mm. The keep-out has no rows, no cells and no routing on Metal1 to TopMetal1. Only TopMetal2 supply straps cross it.

::

     north +--+--+------------+---------------+...............+
           |S |  |    E0      |    E1         :               :
           |R |  |   (R0)     |   (R0)        :   keep-out    :
           |A |  +------------+---------------+   TopMetal2   :
           |M |  control strip: control, AXI, :   only        :
           |  |  P1 P5 and the north jogs     :               :
           |W +---------------------------------...............+
           |e | B0   | B1   | B2   | B3     (R0, pins down)      |
           |s |== slices, return lanes, request buses =========|
           |t | B4   | B5   | B6   | B7     (MX, pins up)        |
           |  |---P1 P5 strip-----------------+-----------------|
           |  |    E2      |    E3            | symbol buffers, |
           |  |   (MX)     |   (MX)           | back end        |
     south +--+------------+------------------+-----------------+

The first plan put the north engines directly above the north bank row with a 40 um strip between, and the control strip above them. The first global route of that floorplan (run demod-r1) did not converge: every wire between an engine and the control or correlator had to run along the 40 um strips, and the west column beside the sample SRAM was the only other way between the two halves. The north engines now stand at the north edge, so the control strip lies between them and the north bank row, next to the AXI pins. The sample SRAM moved from the west column to the north-west corner, which leaves the west column free for the wires that pass the bank rows.

The bank array is four banks wide, 4 x 685.49 um plus three gaps, about 2.9 mm, so its east end lies under the keep-out and the whole array must stay below y = 1.275 mm. From the south edge the stack is the south engines, a strip, a bank row, the channel, the second bank row and the halos:

    h_engine + h_strip + 2 h_bank + w_channel + halos <= 1275 um

With an engine 600 um tall, a 40 um strip, banks 219.77 um tall and a 150 um channel, 600 + 40 + 439.54 + 150 = 1229.5 um, which leaves 45 um for halos. The west column is then about 0.2 mm wide, and the engines are about 1.15 x 0.60 mm, two of them with a 40 um gap between the west column and the keep-out. The north engines only have to lie west of the keep-out and above the bank stack, so they stand at the north edge:

    H - m_y - h_engine >= stack top + h_strip

The control strip between them and the north bank row takes the control and AXI logic.

The floorplan script draws the frozen outline, 3152 x 1970 um with the keep-out from (2364, 1182) um, and does not recompute it. It evaluates four lower bounds on the width W from the synthesized areas, the banks, the engines and the stack, and stops with an error when one of them exceeds 3152 um:

    (W - 2 m_x) (W / 1.6 - 2 m_y) - (W / 4 - m_x) (W / 4 - m_y) >= flat area / 0.52

    W >= 2 m_x + west column + 4 w_bank + gaps + halo

    0.75 W >= m_x + west column + w_bank + first gap + w_bank / 2 + w_engine + engine gap / 2 + halo

    0.375 W >= m_y + h_engine + south strip + 4 halos + 2 h_bank + w_channel

With the frozen RTL they need 3146, 3151, 2902 and 3149 um. At a utilization of 0.51 the first needs 3176 um, and the floorplan stops.

Over an SRAM only Metal5 is free for signals, and it runs east to west. The buses therefore run east to west in the channel between the bank rows and over the banks on Metal5, and north to south only in the gaps between banks, on Metal2 and Metal4. The channel is budgeted in tracks: the 370 wires of a cut may take at most 70% of the Metal3 and Metal5 tracks that the channel's cells leave free. Both layers have a 0.48 um pitch, so a channel w um high offers 2 w / 0.48 tracks. With about 15% taken by the cells in the channel,

    370 / 0.7 <= 0.85 x 2 w / 0.48, so w >= 150 um between halos.

Each engine's own 42 + 32 wires and its broadcast pass through one bank gap. The engines repeat every 1.19 mm and the gaps every 0.73 mm, so the strip next to each engine row carries the jog from the engine's pins to its gap. The bank rows face each other, so every slice sits at its pins. The north engines are placed R0 and the south engines MX, with every signal pin and the clock pin on the edge that faces the banks, in the same order in every copy.

The gaps are not equal. On the placed top of run demod-r3, 720 nets crossed the north bank row and 554 the south row, and about 390 of the north row's wanted the first gap, which lies below the control and register logic, against about 200 for the second and 15 for the third. The gaps are therefore 90, 65 and 44 um from west to east, and the west column is 180 um, which the outline of 3152 um just holds (2 m_x + 180 + 4 x 685.49 + 199 + halo = 3151 um). Placement blockages keep cells out of every gap, so that the whole gap carries wires.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Ports
   * - north, west part
     - ``s_axi_*``, ``irq``
   * - west, middle
     - ``clk``, ``reg_phase``, ``rst_n``, ``reg_rst_n``
   * - west, south half
     - ``sample_valid``, ``sample_i``, ``sample_q``, then ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south, east part
     - ``soft_valid``, ``soft_ready``, ``soft_data``, ``soft_last``

The floorplan requirement puts the AXI pins on the west edge, and the plan on its north half. The sample SRAM stands in front of that half from y = 1171.80 um up and blocks every layer below TopMetal1 over its 784 um, so on the west edge the pins fit only below it, between the clock group and the SRAM's halo (y = 1015.56 to 1156.26 um). There their wires and the register logic fill the passage between the SRAM and bank 0, which the wires between the control strip and the west column need as well. At global route, run demod-r25 (a 40 um lane west of the SRAM) overflowed by 358, most of it over the SRAM, where wires between the halves crossed to the lane, with setup at -3.891 ns at slow; a probe of it without the lane by 52 at -2.591 ns; run demod-r26 without the lane by 247 at -3.633 ns, mostly in that passage; and a probe of it that kept every cell out of the west column below the SRAM by 621 at -2.444 ns, in the passage, the channel and the south strip. Spread up to the north edge behind the SRAM (run demod-r23), the AXI nets crossed the SRAM (57 of an overflow of 169) at -1.30 ns. The pins therefore stand on the north edge between the sample SRAM and the north-west engine, right above the register logic, which gave an overflow of 7 at -0.831 ns in a probe on demod-r26's netlist. This departs from the requirement and is listed in ``signoff/pending`` (``pin_edges``).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - port ``clk``
     - 8.68 ns
     - ``func``
   * - ``reg_clk``
     - clock gate in ``clock_reset``, enabled by ``reg_phase``
     - 17.36 ns
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 40 ns
     - ``shift``

The clock enters at the middle of the west edge. Its trunk runs east along the bank channel, where most of the top's flops are, and branches to the engines' clock pins, the west column and the back end. The top's tree counts each engine's internal latency from its Liberty view (max_clock_tree_path, 1.13 ns at slow), so the P1, P5 and broadcast flops are balanced to the engines' flops. The tree builder balances an engine's clk pin only against the other macros on its macro tree, so the tree stage then compares each engine, its clk pin's arrival plus that latency, with the mean arrival of the top's flops that exchange data with it, at slow and at fast, and gives an engine that the tree clocks early up to four buffers on its clk pin while that brings the two closer at both corners. On the tree of run demod-r23, on placement estimates, the flops that talk to engine 1 arrived 0.457 ns after engine 1's at slow and 0.219 ns at fast, and three buffers took that to +0.055 and +0.063 ns; engine 0 took two, from +0.247 and +0.149 ns to -0.049 and +0.028 ns, and engines 2 and 3 stood within 0.04 ns. Architectural clock gates sit at each engine's root, at the correlator and at the back end.

Each SRAM behind a clock gate keeps its clock pins on that gate's branch. The tree stage and the repair after routing move SRAM clock pins to tree nets whose arrival suits the flops that capture their read data, and a gated SRAM is offered only nets below its own gate. Every stage that moves such pins, and the budget stage, then checks that each gated SRAM clock pin still traces through buffers to its gate's output net, and stops otherwise.

``reg_clk`` is a gated branch that feeds only the register logic. Its gate's enable is ``reg_phase``, a ``clk``-synchronous input from the chip's clock controller that is high in the cycle before each rising edge of the fabric's 57.6 MHz clock, so the register clock is in phase with the fabric's by construction, whatever the resets do. A phase taken from a reset release would land one core cycle off whenever the release falls near a clock edge, and the AXI paths would then have 0.62 ns instead of 9.3 ns. Every path between ``clk`` and ``reg_clk`` is timed as synchronous, without exceptions. Events that the core raises for one ``clk`` cycle set flags and counters in the core domain, which ``axi_regs`` only reads, because such a pulse can fall between two ``reg_clk`` edges. Commands and clears reach the core as pulses of exactly one ``clk`` cycle.

Resets and scan
---------------

``rst_n`` resets the core and ``reg_rst_n`` the register domain. Each passes through its own two-flop synchronizer on ``clk``, on both edges, so every flop enters and leaves reset at a ``clk`` edge. A reset of one domain alone then changes nothing that the other domain samples outside a timed path. In ``shift``, ``test_mode`` bypasses both synchronizers.

Scan uses mux-D flops. There are eight chains at the top, ``scan_in[7:0]`` to ``scan_out[7:0]``. Each engine has two chains on its own ports, and top chain 2e + i runs through the top's flops and then engine e's chain i, 1,044 or 1,045 flops a chain (520 or 521 at the top and 524 in the engine). A lockup latch sits where a chain crosses into another branch of the tree. No chain ends on a synchronizer's first stage.

Power
-----

The top's grid has Metal1 rails, TopMetal1 straps running north to south and TopMetal2 straps running east to west, which alone cross the keep-out. Each engine has Metal1 rails, sparse Metal4 straps running north to south and Metal5 straps running east to west that carry its supply pins. The Metal4 straps are needed because Metal1 and Metal5 both run east to west, so nothing else would join a rail that no Metal5 strap covers; their tracks are counted in the engine's routing budget. The top's TopMetal1 straps join the engines' Metal5 from above. The SRAMs' supply pins run north to south on Metal4, and the top joins them through a macro grid whose Metal5 use is kept small, because the buses cross the banks on Metal5. Each SRAM's A_DLY and B_DLY are tied to 1 and its BIST inputs are tied inactive.

The static IR-drop limit of 3% is shared out between the levels, because their drops add: 2% for the top and 1% inside an engine.

Antennas
--------

The router's antenna repair follows the technology LEF, which counts a driver's diffusion wherever it joins the net. The project also reads each level's GDS with a stricter copy of the kit's antenna deck, which counts, layer by layer from the gate's layer up, only the metal that the gate reaches through that layer and below, and clears a stage only where more than 0.16 um2 of diffusion is reached. A route that climbs to Metal4 or Metal5 at its driver and comes down in stages to an SRAM input leaves the gate with all the lower metal before the driver joins. Every gate must stay under a cumulative ratio of 200 in that reading.

Two rules keep it there. Before global routing, a diode stands beside each engine input pin and beside each gate that an engine output drives. After the detailed route and after every later route, ``scripts/antenna_predict.py`` predicts the strict reading, from the routed DEF, of every gate on the nets into SRAM inputs and on the nets that no cell drives (the input ports' nets), and each gate at 150 or more gets a diode beside its pin, just outside the halo for an SRAM, and its net is routed again. On the final DEF of run demod-r22 the prediction gave the three SRAM pins that the deck flags within 1.2 of the deck's figures (268.6, 221.6 and 205.9) and ran high by up to 2.4 on four that it passes. At 150 it picked 14 SRAM inputs there, and one round of diodes left none over 150 with no routing marker. The deck then flagged one gate on that reroute, the input buffer of ``scan_in[3]`` at 233.8, which the script puts at 234.3. A climbing route into a gate that a cell drives is not predicted; the strict reading of the GDS judges it.

Cell count
----------

The plan estimated about 15,000 cells for each engine and 16,000 for the top's own logic, 76,000 for the block, and held the engine's estimate against its synthesis. Run demod-r22 synthesizes the top to 27,845 cells (25,272 without buffers and ties) and places 41,518. The engine of run engine-f9, on which demod-r22 stands, synthesizes to 15,849 cells and places 17,284.

The two tables in this section are generated files. ``scripts/cell_table.py`` writes them from the reports, logs and stage databases of a build folder and from a synthesis of its own. Do not edit them by hand. To write them again for the figures here, run ``python3 scripts/cell_table.py --build BUILD --run demod-r22 --engine-run engine-f9`` with ``BUILD`` holding that run's level folders, and add ``--check`` to compare the tables with the reports instead. The script fails when a report, log or database is missing or holds an unread line, and when a log or sign-off's report gives another figure than the databases.

Cells by unit
~~~~~~~~~~~~~

The flow synthesizes each level flat, so its netlist has no unit boundaries. For the per-unit counts the script runs the flow's synthesis script again with the same cell library and ABC script, and changes one thing: each module that the level's top instantiates keeps its hierarchy, while everything inside a unit is flattened as before. ABC then maps each unit in a run of its own. The generic cells are Yosys's gates and flops at the end of its SYNTH pass, before mapping, and the flat figure of that column comes from the flow's own synthesis log.

The sum of the units holds the same flops as the flat synthesis at both levels, and the same generic cells within 0.5%: 27,466 against 27,596 at the top and 15,089 against 15,075 in the engine. Flattening therefore merges no logic across the units before mapping. After mapping the units add up to 753 cells more than the flat top (2.7%) and 1,024 more than the flat engine (6.5%). Of the top's difference, 10 cells are ties, because each unit gets a tie cell of each kind of its own, and the buffers are 81 fewer. The rest arises in ABC, whose mapping changes by a few percent with any change to the netlist that it is given. Trial syntheses at commit 5c33bbd that kept one small unit apart and flattened the rest moved the flat total by 148 cells for ``clock_reset`` (14 cells) and by 259 cells for ``engine_run_control`` (31 cells). Read the unit rows as good to a few percent, and plan with the flat rows.

.. cell_table.py synthesis begin

.. list-table::
   :header-rows: 1
   :widths: 8 30 9 11 8 11 9 8

   * - Level
     - Unit
     - Cells
     - Without buffers and ties
     - Flops
     - Generic cells before mapping
     - Placed
     - Plan
   * - top
     - ``back_end``
     - 9,382
     - 8,639
     - 785
     - 9,124
     -
     -
   * - top
     - ``acq_control``
     - 7,411
     - 6,677
     - 965
     - 6,556
     -
     -
   * - top
     - ``acc_crossbar``
     - 5,849
     - 5,131
     - 1,764
     - 7,159
     -
     -
   * - top
     - ``partial_correlator``
     - 3,436
     - 3,276
     - 294
     - 2,458
     -
     -
   * - top
     - ``axi_regs``
     - 1,754
     - 1,637
     - 150
     - 1,711
     -
     -
   * - top
     - ``sample_buffer``
     - 750
     - 723
     - 204
     - 451
     -
     -
   * - top
     - ``clock_reset``
     - 14
     - 13
     - 5
     - 7
     -
     -
   * - top
     - ``demod`` outside its units
     - 2
     - 0
     - 0
     - 0
     -
     -
   * - top
     - sum of the units
     - 28,598
     - 26,096
     - 4,167
     - 27,466
     -
     -
   * - top
     - flat synthesis, run demod-r22
     - 27,845
     - 25,272
     - 4,167
     - 27,596
     - 41,518
     - 16,000
   * - engine
     - ``engine_rotator``
     - 7,395
     - 7,129
     - 214
     - 6,495
     -
     -
   * - engine
     - ``engine_phase``
     - 3,584
     - 3,408
     - 136
     - 3,210
     -
     -
   * - engine
     - ``engine_magnitude``
     - 3,171
     - 3,070
     - 126
     - 3,228
     -
     -
   * - engine
     - ``engine_short_list``
     - 1,684
     - 1,592
     - 219
     - 1,232
     -
     -
   * - engine
     - ``engine_run_control``
     - 31
     - 31
     - 7
     - 36
     -
     -
   * - engine
     - ``clock_gate``
     - 1
     - 1
     - 0
     - 0
     -
     -
   * - engine
     - ``hyp_engine`` outside its units
     - 1,007
     - 971
     - 346
     - 888
     -
     -
   * - engine
     - sum of the units
     - 16,873
     - 16,202
     - 1,048
     - 15,089
     -
     -
   * - engine
     - flat synthesis, run engine-f9
     - 15,849
     - 14,970
     - 1,048
     - 15,075
     - 17,284
     - 15,000

.. cell_table.py synthesis end

The plan gives no split of the top's 16,000 cells among its units. The four large units below hold 26,078 of the 28,598 cells of the unit sum, and each paragraph says what takes a unit's cells.

``back_end`` is the largest unit, with 785 flops. Its sequential datapaths share one rotator, a 10 x 12 multiplier with a 22-bit accumulator, whose phasor table holds two quarter-wave lookups of 257 entries by 11 bits as logic. The CORDIC that finds the header and pilot angles has two 18-bit barrel shifters and three adders of 16 and 18 bits (109 flops). The symbol sequencer keeps the 24-bit NCO phase, the 15-bit pilot sums and the buffer addressing (163 flops). The derotator interpolates the phase with a 36-bit ramp and a 27-bit slope made by shifts and adds (154 flops). The second-order loop has two 16-bit variable shifters for its gains and 16-bit and 24-bit integrators (81 flops).

``acq_control`` has 965 flops. Most of them copy settings and results: the attempt settings, the start sample, the back end's frame settings, the three cells read after a lock, the AXI read data and the two event counters. The registered pick next to each engine takes 168 flops behind 4:1 selects of 42 bits, and the list merge keeps four 44-bit entries with a comparator each (230 flops). The residual frequency estimate (``freq_estimate``, 159 flops) has a 35-bit adder with ten 35-bit multiplexers around it, and the best cell's frequency word is a combinational 6 x 16 product and a 16-bit adder.

``acc_crossbar`` holds the most flops of the top, 1,764. Each of the eight bank slices has 173: 47 in S2 for the read address, the write data and their flags, 80 in the 8-deep write-back delay line of address and valid, 32 in the S4 capture, and the select and served flags. The four engine taps add 74 each. Its logic is the 5:1 AND-OR select of 41 bits in each slice and the gating of 32 bits onto each of the five return lanes, ORed over the eight slices.

``partial_correlator`` has 294 flops, of which 161 are the broadcast copies, five of the valid and four of the data. Its logic is four 14-bit accumulators that add two samples of a word with their chip signs in each cycle, the rotation of each 64-bit word by 0 to 3 lanes, and the header chip table, 2 chips for each of 31 x 16 groups, held as logic.

The engine lies 6% above its 15,000 cells. ``engine_rotator`` takes 7,395 of them with its eight partial products of 14 x 7 and 14 x 6 bits, and ``engine_magnitude`` 3,171 with six partial squares.

No report shows a register without a load or logic that drives a constant, apart from what the interface fixes, and in the flat netlist of the synthesis every flop drives a load and none has a constant input. Sign-off's structure check of run demod-r22 reads "constant outputs that are listed: 1" and "unread inputs that are listed: 4", which are ``s_axi_bresp[0]``, always 0 because every write response is OKAY or SLVERR, and ``s_axi_wstrb[3:0]``, which the registers ignore. The first costs one tie cell and the second no cell. The synthesis log of the top reads "Setting constant 0-bit at position 14 on $driver$u_back_end.u_cordic.step_angle ($dff)" and the same for position 15, because no arctangent step exceeds 8192, so synthesis keeps no flop for those bits. At the engine, the same check of run engine-f9 reads "unread inputs that are listed: 1", which is ``test_mode``, and it costs no cell. The RTL is left as it is.

Cells by stage
~~~~~~~~~~~~~~

The second table follows the top of run demod-r22 through the flow. The script reads each stage's database, counts its cells by master and compares the instance names with the stage before, so that a row gives what its stage added and removed. Fill cells are left out, as in sign-off's count of placed cells. Make built demod-r22 over four invocations in one build folder, and each database there is the one that the last run of its stage wrote and the next stage read. The tree stage's cells are split by what they drive: a buffer on a clock net belongs to the tree, a cell named by the hold repair to the hold repair, and the rest to the setup repair.

.. cell_table.py stages begin

.. list-table::
   :header-rows: 1
   :widths: 36 9 9 8 8 8 9 9

   * - Stage
     - Buffers
     - Delay cells
     - Ties
     - Diodes
     - Other
     - Change
     - Cells after
   * - Flat synthesis of run demod-r22
     -
     -
     -
     -
     -
     -
     - 27,845
   * - Floorplan: buffers and ties of synthesis removed
     - -2,569
     - -2
     - -2
     - 0
     - 0
     - -2,573
     - 25,272
   * - Floorplan: a tie cell for each tied pin
     - 0
     - 0
     - +5,583
     - 0
     - 0
     - +5,583
     - 30,855
   * - of these, on the reset pins of flops without reset
     -
     -
     - +2,810
     -
     -
     -
     -
   * - of these, on SRAM pins
     -
     -
     - +2,764
     -
     -
     -
     -
   * - of these, on engine pins
     -
     -
     - +8
     -
     -
     -
     -
   * - of these, on other pins and ports
     -
     -
     - +1
     -
     -
     -
     -
   * - Tap cells
     -
     -
     -
     -
     -
     - 0
     - 30,855
   * - Scan flop replacement
     - 0
     - 0
     - +521
     - 0
     - 0
     - +521
     - 31,376
   * - Power grid
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 31,376
   * - Global placement
     - +3,971
     - 0
     - 0
     - 0
     - 0
     - +3,971
     - 35,347
   * - Detailed placement
     - +303
     - 0
     - 0
     - 0
     - 0
     - +303
     - 35,650
   * - Scan stitching
     - 0
     - 0
     - -509
     - 0
     - +12
     - -497
     - 35,153
   * - Clock tree
     - +1,387
     - 0
     - 0
     - 0
     - +1
     - +1,388
     - 36,541
   * - Hold repair at the tree
     - 0
     - +1,347
     - 0
     - 0
     - 0
     - +1,347
     - 37,888
   * - of these, at SRAM inputs
     -
     - +698
     -
     -
     -
     -
     -
   * - of these, after engine outputs
     -
     - +140
     -
     -
     -
     -
     -
   * - of these, on scan data alone
     -
     - +87
     -
     -
     -
     -
     -
   * - of these, between registers
     -
     - +422
     -
     -
     -
     -
     -
   * - Setup repair at the tree
     - +1
     - 0
     - 0
     - 0
     - 0
     - +1
     - 37,889
   * - Scan repair
     - +851
     - +30
     - 0
     - 0
     - 0
     - +881
     - 38,770
   * - Antenna diodes at global route
     - 0
     - 0
     - 0
     - +1,332
     - 0
     - +1,332
     - 40,102
   * - Detailed route and its antenna diodes
     - 0
     - 0
     - 0
     - +655
     - 0
     - +655
     - 40,757
   * - Hold repair after routing
     - 0
     - +240
     - 0
     - 0
     - 0
     - +240
     - 40,997
   * - Setup and electrical repair after routing
     - +179
     - +1
     - 0
     - +45
     - 0
     - +225
     - 41,222
   * - Second route
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 41,222
   * - ECO
     - +30
     - +95
     - 0
     - +30
     - 0
     - +155
     - 41,377
   * - Budget stage
     - +6
     - +132
     - 0
     - +3
     - 0
     - +141
     - 41,518
   * - Second route after the ECO
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 41,518
   * - Placed in run demod-r22, 107,414 fill cells left out
     -
     -
     -
     -
     -
     -
     - 41,518

.. cell_table.py stages end

The floorplan gives each tied pin a tie cell of its own, 5,583 in all, which is 13% of the placed cells. The kit has only resettable flops, so each of the 2,810 flops that the RTL writes without a reset takes a tie on its reset pin. The SRAMs' tied pins are their BIST inputs, the byte masks, the write data of port A, which only reads, the enables that a port does not use and the delay selects. The kit has no tap cell, and the floorplan only cuts the rows at the macros, so no stage adds taps.

Global placement adds 140 port buffers, one on each of the two mode inputs, and 3,829 that timing-driven placement keeps from its repair of slew, capacitance and fanout on placement estimates. The clock tree takes 1,387 buffers. Its log names 873 from the tree builder, 201 delay buffers of the builder's own, 87 at the mouths of the bank gaps and 278 on tree wires longer than 300 um, and the balancing of the gated branches and the SRAM clock pins took 86 out again. The scan repair buffers the trees of ``scan_en`` and ``test_mode``, which case analysis hides from every repair before it, and adds 30 hold cells in shift. The 1,332 diodes at global route stand beside every engine input pin and every gate that an engine output drives, by rule before any route exists, and the later diodes are those that the antenna repair put on the routed wires.

The hold repair at the tree adds 1,347 delay cells (1,473 in run demod-r10). Timed on the tree stage's database of run demod-r22 with these cells taken out, one corner at a time on the stage's placement parasitics, 488 endpoints at slow and 728 at fast lie within the repair's margin of 0.05 ns:

- SRAM inputs take 698 of the cells, and 456 SRAM input pins lie within the margin at one corner or both. The data inputs of the banks and symbol buffers need 0.50 to 1.12 ns of hold at slow in the kit's Liberty, 0.80 ns on average at the 270 B_DIN pins within the margin there. The tree balances each SRAM clock pin to the registers that capture its read data, or to the free registers' mean of 4.535 ns, on its own net or on a tree net near those registers, and not to the S2 flops that drive its inputs. With the 5% derates the SRAM clocks then arrive late at 4.51 ns on average at slow and the S2 flops' clocks early at 4.05 ns. The worst pin, bank 4's B_DIN[19], has its S2 flop clocked at 3.571 ns and its bank at 4.441 ns, 0.34 ns from the flop's clock pin to the SRAM pin, a hold time of 0.913 ns and 0.049 ns back from the common part of the tree, so it misses by 1.445 ns. At fast the B_DIN pins miss by up to 0.641 ns.
- Engine outputs take 140. The tree clocks each engine's clk pin ahead of the top's registers by the engine's internal insertion delay, which its view counts, and at fast the engines' pins arrive at 1.53 ns against 2.48 ns for the top's registers that capture their outputs, with misses of up to 0.162 ns through the view's shortest output arcs.
- Scan data take 87. The kit's scan flop checks hold on SCD in every mode, and at slow the chain links that miss meet a capture clock 1.1 ns later than their launch on average, derates included, over a direct wire from Q to SCD. Lockup latches stand only where a chain crosses into another branch of the tree.
- Paths between the top's registers and into its output ports take the other 422. At fast their launch clocks arrive at 1.84 ns and their capture clocks at 2.40 ns on average, derates included.

The repair after routing, the ECO and the budget stage add 761 cells between them, mostly delay cells for hold at the SRAM inputs and engine ports and buffers on long routed nets.

Planned size
~~~~~~~~~~~~

Plan with about 28,000 cells for the top after synthesis (25,300 without buffers and ties) and about 15,800 for each engine (15,000 without), 91,200 for the block across the levels. The flow then adds ties, buffers, the tree, delay cells and diodes, about 49% at the top and 9% in the engine, so the block places about 110,700 cells (41,518 + 4 x 17,284), against the 76,000 of the first plan. The outline stays as it is, because utilization is counted from the synthesized cells with scan flops.

Verification
------------

The self-checking testbench ``demod_tb`` drives the block at its ports only, as the interface document describes them, and checks every register, soft bit and accumulator cell that it reads. Its expected values come from a reference in the bench (``demod_ref_pkg``) that follows the arithmetic of the interface document, and it checks that reference against the vectors that the reference model writes. An AXI4-Lite monitor checks in every cycle that the slave's outputs move only at ``reg_clk`` edges, stay low while the register domain is in reset, and give one held response for each request. The sign-off command runs the bench at both levels, and at the engine level it tests the four engines in their places in the block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - A clean header locks, the frame runs under decoder back-pressure and the whole window is read back while it runs. The run prints the segment span, which gives the throughput.
   * - ``test=latency``
     - Three segments and part of a fourth from full-scale noise, ended by a strobe fault. The window read back shows the six-cycle return of every engine-bank pair, and window reads are swept over the cycles after the fault.
   * - ``test=resets`` (seeds 1 and 2)
     - Each reset alone and both together, at the minimum length and in every cycle of a settings write, a START, a core register read and a window read, accesses during a long core reset, and resets at random points of a ``clk`` cycle.
   * - ``test=reset_attempt``
     - ``reg_rst_n`` in segment 20 leaves the decision unchanged, and each reset during a frame.
   * - ``test=full_scale``
     - Clean full-scale headers at 0 and 45 degrees, with every cell equal to the model's.
   * - ``test=residual``
     - A carrier half a hypothesis step off, with a bound on the phase error of the derotated data.
   * - ``test=offsets``
     - Attempts that start at each sample position modulo 4.
   * - ``test=faults``
     - The register map, strobe faults, interrupts and their clears, the commands, an attempt started right after an ABORT in segment 30, and the ranking of ties and of placed headers.
   * - ``test=overflow``
     - An overflow under long back-pressure, a strobe fault that ends a frame, and soft bits at the clip.
   * - ``test=back_end``
     - The first soft bits after a lock at offsets 0 and 63, and the residual estimate at low loop gain and at the edges of the grid.
   * - ``test=readout``
     - Window reads polled across the decision, and reads that must not write their cell.

Mutants
~~~~~~~

The sign-off mutants check runs every run of the bench on each mutant of its draw, 30 over all modules and 20 more in control logic at each level. A surviving mutant whose effect can reach a port of its level gets a test that catches it. The survivors of the default draw in the table below cannot reach a port, because they are equivalent or the design masks them. Each change is given as the check's list of mutants gives it, with the mutant's number in that list.

The run ``test=faults`` starts an attempt 6 cycles after an ABORT in segment 30, while requests of the aborted attempt are still in the engines, and checks that the new attempt's list holds only its own cells. It covers the clear of the engine's request stages at a start, of which mutant 92 changes only the part that the design masks.

.. list-table::
   :header-rows: 1
   :widths: 8 8 7 37 40

   * - Level
     - Draw
     - Mutant
     - Change
     - Why no port shows it
   * - engine
     - all
     - 29
     - ``rtl/hyp_engine.sv:271: 'stage_valid[CLAMP_STAGE] && (clamp_i || clamp_q)' stuck at 0, in the logic of eng_saturated``
     - No cell can clip. A rotated correlation rounded to 1/8 is at most 724 in each part, so 31 segments sum to at most 22,448 (Interface, Accumulation). Segment 0 ignores the old content, and ``ret_data`` carries only what the engine wrote earlier in the attempt, so neither clamp ever acts and ``eng_saturated`` stays 0.
   * - engine
     - control
     - 92
     - ``rtl/hyp_engine.sv:185: u_run_control.start stuck at 0 as the condition of 'end else if (start) begin', in the logic of stage_begin``
     - ``stage_begin`` only marks the cycles in which the phasor generator and the rotator load a frame. A start no longer clears a mark that an aborted attempt left, so they load once more, and the first frame of the new attempt loads them again before any of its rotated values is used.
   * - engine
     - control
     - 100
     - ``rtl/engine_run_control.sv:17: u_run_control.start is never reset``
     - ``start`` copies ``eng_start`` at every ``clk`` edge, and the same core reset holds ``eng_start`` low, so ``start`` is 0 from the first edge in reset. The clock gate can then pass one edge while every engine flop with a reset is held. That edge moves only ``req_addr`` and ``req_wdata`` while ``req_valid`` is low, when they carry no read and no write.
   * - engine
     - control
     - 101
     - ``rtl/hyp_engine.sv:266: eng_saturated is never reset``
     - Every ``eng_start`` clears ``eng_saturated``, and no cell clips (mutant 29), so it is 0 from the first attempt on. Its value before the first attempt is never used, because ``acq_control`` copies it into ``STATUS.SATURATED`` only at the decision of an attempt.
   * - engine
     - control
     - 103
     - ``rtl/engine_run_control.sv:54: 'drain != 4'd0' stuck at 1, in the logic of u_run_control.clock_enable``
     - The engine's clock gate stays open between attempts. Every engine register that keeps state between attempts has an enable or is loaded before its next use, so only ``req_wdata`` moves, while ``req_valid`` is low and no write is due. The gate saves power and does nothing else.
   * - engine
     - control
     - 106
     - ``rtl/engine_run_control.sv:46: bit 1 of the value after 'drain <= 4'd15;' inverted, in the logic of u_run_control.drain (Yosys's $mux, pin Y, bit 1 of 4)``
     - The drain lasts 13 cycles instead of 15, which still clocks the engine up to edge a + 15 for ``eng_abort`` at its pins in cycle a. The write data of the last request leave in cycle a + 9, and after a decision nothing is in flight once ``eng_done`` has fallen. The shorter drain only stops ``req_wdata`` from moving two cycles sooner.
   * - engine
     - control
     - 108
     - ``rtl/engine_run_control.sv:48: 'drain != 4'd0' stuck at 1 as the condition of 'drain <= drain - 4'd1;', in the logic of u_run_control.drain``
     - The drain counter wraps instead of stopping at 0, so after the first attempt the clock gate stays open in all but one cycle of 16. The effect is that of mutant 103.
   * - demod
     - all
     - 3
     - ``rtl/derotator.sv:120: the case match for 'LOAD: begin' inverted, in the logic of u_back_end.u_derotator.active``
     - ``active`` no longer falls when the last bit of a data block leaves. It only feeds the overflow check, which drops the block in delivery when a write into that block's buffer begins. Once block k has left, the derotator holds block k+1. Data block k+1 began its write before block k could finish, because block k is sent only after pilot block k+1 and its 480 bits take at least 480 cycles. Data block k+3 is written only after block k+1 has started delivery, which sets ``active`` as before. No write into the buffer of block k+1 begins while the two values differ.
   * - demod
     - all
     - 7
     - ``rtl/hyp_engine.sv:259: g_engine[3].u_engine.clamp_i stuck at 0 as the condition of 'clamp_i ? {sum_i[16], {15{!sum_i[16]}}} : sum_i[15:0]', in the logic of g_engine[3].u_engine.write_i``
     - No cell can clip (engine mutant 29), so the clamp of engine 3 never selects its saturated value.
   * - demod
     - all
     - 22
     - ``rtl/clock_gate.sv:10: g_engine[0].u_engine.u_clock_gate.scan_en inverted at pin SCE of u_back_end.u_clock_gate.u_cell``
     - The back end's clock runs while the back end is idle. Every back-end register changes only with a start, a running state, a grant or a handshake, and each holds its value after the stop that ends a frame or an abort. The gate saves power and does nothing else.
   * - demod
     - control
     - 90
     - ``rtl/clock_reset.sv:39: u_clock_reset.reg_edge is never reset``
     - ``reg_edge`` copies ``reg_phase`` at every ``clk`` edge. Its one reader, ``acq_control``, leaves the same core reset at the same edge and ANDs ``reg_edge`` with the command levels of ``axi_regs``. Those are low in that cycle, because a command written while the core is in reset is refused, and one written before has ended within the 4 cycles of the reset.
   * - demod
     - control
     - 91
     - ``rtl/acq_control.sv:390: 'read_index == READ_BEST' stuck at 1 in 'cell_return && read_index == READ_BEST', in the logic of u_control.be_header``
     - ``be_header`` also pulses when the two neighbours return, and each pulse restarts the back end's CORDIC on ``be_header_cell``, which holds the best cell until the next lock. ``HEADER_PHASE`` therefore takes the same value, later by the two neighbour reads and still in the deciding state, long before tracking starts. The interface lets ``HEADER_PHASE`` keep the previous lock's value until tracking starts, so no port shows the difference.
   * - demod
     - control
     - 94
     - ``rtl/symbol_sequencer.sv:101: u_back_end.u_derotator.start inverted as the condition of 'end else if (start) begin', in the logic of u_back_end.u_sequencer.last_block``
     - The sequencer copies the frame length from ``be_frame_blocks`` in every back-end cycle but the start cycle, instead of in the start cycle alone. ``acq_control`` changes ``be_frame_blocks`` only at the edge that starts the back end and holds it until the next start, and the sequencer first reads the length at the end of pilot block 0, so both copies read the same value.
   * - demod
     - control
     - 98
     - ``rtl/sample_buffer.sv:132: u_sample_buffer.strobe_fault is never reset``
     - ``strobe_fault`` copies the strobe check's fault term at every ``clk`` edge, and the same core reset disarms the check, so it is 0 from the first edge in reset. Its one reader, ``acq_control``, is held in that reset for at least 4 cycles.

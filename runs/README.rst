Runs
====

Each row is one run of the flow from a committed state, at the slow corner (1.08 V, 125 C) with 5% derates and 260 ps of setup uncertainty, on placement parasitics unless the stage says otherwise. Hold is with ideal clocks until the clock tree exists. Overflow and DRC are blank until global and detailed routing run. Area is the design area that OpenROAD reports: an engine's standard cells, and at the top the standard cells with the SRAMs and the four engines' outlines.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 13 8 8 8 8 6 12

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - engine-p1
     - engine
     - 0f550e3
     - detailed placement
     - +2.596
     - 0
     - +0.293
     -
     -
     - 208,685
   * - demod-p1
     - demod
     - 0f550e3
     - detailed placement
     - -0.794
     - -2.833
     - -0.704
     -
     -
     - 3,632,247
   * - demod-p2
     - demod
     - 5ac7c98
     - detailed placement
     - -0.322
     - -0.339
     - -0.706
     -
     -
     - 3,642,591
   * - engine-p2
     - engine
     - b9e305c
     - detailed placement
     - +2.352
     - 0
     - +0.292
     -
     -
     - 209,837
   * - demod-p3
     - demod
     - b9e305c
     - detailed placement
     - -0.069
     - -0.084
     - -0.709
     -
     -
     - 3,651,249
   * - engine-f1
     - engine
     - a51ace1
     - sign-off
     - +2.009
     - 0
     - +0.039
     - 0
     - 0
     - 220,466
   * - demod-r1
     - demod
     - a51ace1
     - global route, stopped
     - -0.167
     - -1.053
     - +0.029
     - 51,394
     -
     -
   * - engine-f2
     - engine
     - cbdaf3b
     - sign-off
     - +2.009
     - 0
     - +0.039
     - 0
     - 0
     - 220,466
   * - engine-f3
     - engine
     - 238413d
     - sign-off, PASS
     - +2.009
     - 0
     - +0.039
     - 0
     - 0
     - 220,466
   * - engine-f4
     - engine
     - b9124a5
     - sign-off, PASS
     - +1.883
     - 0
     - +0.039
     - 0
     - 0
     - 220,471
   * - engine-f5
     - engine
     - 39e0dc0
     - sign-off, PASS (engine-f3's layout, abstract with antenna figures)
     - +2.009
     - 0
     - +0.039
     - 0
     - 0
     - 220,466
   * - demod-g1
     - demod
     - e985635
     - global route, study
     - +0.327
     - 0
     - -0.711
     - 1,048
     -
     -
   * - demod-r2
     - demod
     - be9c7ea
     - global route
     - -9.599
     - -1,288.8
     - -3.248
     - 3,177
     -
     -
   * - demod-r3
     - demod
     - 85753d7
     - global route, study
     -
     -
     -
     - 995 to 10,065
     -
     -
   * - demod-r4
     - demod
     - cc99daa
     - sign-off run (extracted)
     - -4.304
     - -178.5
     - -0.375
     - 1,972
     - 1,871
     - 3,776,631
   * - demod-r5
     - demod
     - 5d07dab
     - sign-off run (extracted), OPEN
     - -3.238
     - -126.7
     - -0.005
     - 368
     - 0
     - 3,782,711
   * - demod-r6
     - demod
     - 005a30c, 2bd3657
     - sign-off run (extracted), OPEN
     - -1.630
     - -20.3
     - -2.375
     - 655
     - 0
     - 3,812,348
   * - demod-r7
     - demod
     - bb0fdf1
     - sign-off run (extracted), OPEN
     - -0.979
     - -17.4
     - -1.350
     - 655
     - 0
     - 3,812,241
   * - demod-r8
     - demod
     - 5764511
     - repair after routing (extracted, the flow's timing); no final files
     - -0.887
     - -5.1
     - +0.000
     - 809
     - 24 routing markers
     - 3,808,439
   * - demod-r9
     - demod
     - f3c7e62
     - repair after routing, hold sessions (extracted, the flow's timing); stopped in the final session's detailed route
     - -4.590
     - -185.7
     - +0.131
     - 814
     - 36 routing markers after the detailed route
     - 3,802,869
   * - demod-r10
     - demod
     - 2a82511, ed2755e
     - sign-off run (extracted), OPEN
     - -2.435
     - -23.5
     - -0.669
     - 855
     - 0
     - 3,793,512
   * - demod-r11
     - demod
     - c51d8eb
     - sign-off run (extracted), OPEN
     - -0.061
     - -0.2
     - -0.094
     - 855
     - 0
     - 3,793,873
   * - demod-r12
     - demod
     - c51d8eb with two clock nets split (not committed)
     - repair after routing (extracted, the flow's timing); no sign-off run
     - -0.726
     - -0.7
     - +0.138
     - 855
     - 2 routing markers before the second route
     - 3,794,075
   * - demod-r13
     - demod
     - cc8c4d2
     - sign-off run (extracted), OPEN; the ECO on demod-r11's final database
     - -0.063
     - -0.2
     - -0.027
     - 855
     - 0
     - 3,795,298
   * - demod-r14
     - demod
     - 698e786
     - sign-off run (extracted), OPEN; the ECO with margins on demod-r11's final database
     - -0.057
     - -0.1
     - +0.006
     - 855
     - 0
     - 3,796,374
   * - demod-r15
     - demod
     - 44de29c
     - ECO with detoured nets routed again on demod-r11's final database (flow's timing on sign-off's extraction); its sign-off run lost with the machine
     - +0.003
     - 0
     - +0.213
     - 855
     - 0
     -
   * - engine-f6
     - engine
     - 44de29c
     - sign-off, PASS (engine-f4's first layout again, from synthesis)
     - +1.883
     - 0
     - +0.039
     - 0
     - 0
     - 220,471
   * - demod-r16
     - demod
     - 44de29c
     - clock tree, from synthesis (stopped in detailed routing)
     - -0.694
     - -1.991
     - +0.055
     - 229
     -
     -
   * - engine-f7
     - engine
     - 4fa2ac6
     - sign-off, PASS (engine-f3's layout again, from synthesis)
     - +2.009
     - 0
     - +0.039
     - 0
     - 0
     - 220,466
   * - demod-r17
     - demod
     - 4fa2ac6
     - detailed route, from synthesis, SRAM clocks on their capture registers (0.000 ns after the tree); the repair stage, started twice, not finished
     - -2.194
     - -45.653
     - -1.118
     - 599
     - 0
     - 3,777,791
   * - demod-r18
     - demod
     - 52eb069
     - sign-off run (extracted) of the repair stage's second route, before the ECO, on demod-r17's databases to the hold sessions; routing and LVS fail on 23 shorts
     - -0.065
     - -0.065
     - -0.160
     - 599
     - 23
     - 3,791,221
   * - engine-f8
     - engine
     - 57fb05f
     - sign-off, PASS (from the floorplan; Liberty views that differ from engine-f7's in the fourth decimal)
     - +1.883
     - 0
     - +0.038
     - 0
     - 0
     - 220,471
   * - engine-f9
     - engine
     - c7526d1
     - detailed route, from the tree stage; DEF identical to engine-f8's
     - +1.883
     - 0
     - +0.038
     - 0
     - 0
     - 220,471
   * - demod-r19
     - demod
     - 57fb05f
     - sign-off, PASS (extracted), the second route and the ECO on demod-r18's final-session database, with engine-f8's views
     - +0.297
     - 0
     - +0.004
     - 599
     - 0
     - 3,792,760
   * - demod-r20
     - demod
     - 580220c
     - signed off, SIGNOFF FAIL: from the floorplan with the south strip 20 um taller, on engine-f9, through the ECO and GDS by make; detailed route 0 markers in 63 minutes on 8 threads; the repair stage's clock balancing took the symbol buffers' clock pins off the back end's gated clock (equiv and rtl fail)
     - -0.177
     - -0.932
     - +0.054
     - 199
     - 0
     - 3,808,117
   * - demod-r21
     - demod
     - 7412e7a
     - signed off, SIGNOFF PASS: demod-r20's ECO database through the budget stage (gated SRAM clocks put back, engine port budgets, weak drivers of long nets), the ECO's second route and GDS, by make in the same build folder
     - +0.087
     - 0
     - +0.054
     - 199
     - 0
     - 3,810,628
   * - demod-r22
     - demod
     - ef88b77
     - signed off, SIGNOFF PASS: demod-r20's ECO database through the budget stage with the engines' clk pins delayed to their partners (engines 1, 2 and 3), the ECO's second route and GDS, by make; every own target but the strict antenna reading of the top met
     - +0.093
     - 0
     - +0.054
     - 199
     - 0
     - 3,810,176
   * - engine-f10
     - engine
     - 5c33bbd
     - detailed route, five runs of the stage and a make rebuild, layout A each time; layout B from another environment, through the scan-repair stage's mirroring
     - +1.883
     - 0
     - +0.038
     - 0
     - 0
     - 220,471
   * - demod-r23
     - demod
     - see record
     - detailed route on the rebuilt tree, with the AXI pins on the north edge and the new antenna rounds: 0 markers, 0 gates over the predicted limit (the first tree's repair stage had stopped on an SRAM clock pin left without a clock, fixed at the tree); not signed off
     - -1.519
     - -7.305
     - -1.361
     - 0
     - 0
     - 3,788,971
   * - engine-f11
     - engine
     - 6b4aaf5
     - sign-off, SIGNOFF PASS (27 checks; 28 under ``--release``), strict antenna reading passes; make signoff from an empty build folder
     - +2.227
     - 0
     - +0.036
     - 0
     - 0
     - 220,493
   * - demod-r24
     - demod
     - 6b4aaf5, 242fd88
     - sign-off, SIGNOFF PASS (30 checks); make signoff from an empty build folder in two invocations (the first stopped in the ECO, fixed in 242fd88); own checks pass but the strict antenna reading and the clk-pin insertion spread at slow
     - +0.118
     - 0
     - +0.088
     - 0
     - 0
     - 3,799,839
   * - engine-f12
     - engine
     - 2e634e9
     - sign-off, SIGNOFF PASS (27 checks); the engine of demod-r25
     - +2.205
     - 0
     - +0.038
     - 0
     - 0
     - 220,504
   * - demod-r25
     - demod
     - 2e634e9
     - global route, AXI pins on the west edge below the sample SRAM with a 40 um lane; stopped in detailed routing
     - -3.891
     - -65.614
     - -0.976
     - 358
     - 
     - 
   * - demod-r26
     - demod
     - fdfa2d3
     - global route, the same without the lane; stopped in detailed routing
     - -3.633
     - -66.069
     - -0.982
     - 247
     - 
     - 
   * - engine-f13
     - engine
     - 200c3e9
     - sign-off, SIGNOFF PASS (27 checks; 28 under ``--release``), strict antenna reading passes; final.def byte for byte engine-f12's
     - +2.205
     - 0
     - +0.038
     - 0
     - 0
     - 220,504
   * - demod-r27
     - demod
     - 200c3e9
     - detailed route; its repair stage was stopped unfinished, and run demod-r28 went on from its routed database; AXI pins on the north edge, the RTL fixes of 1f6ab0b
     - -2.576
     - -11.708
     - -0.533
     - 7
     - 0
     - 3,788,508
   * - demod-r28
     - demod
     - ab92135
     - repair stage on demod-r27's routed database, with a strong buffer beside 21 weak drivers; stopped in the route after its second antenna round, at 89 violations
     - -2.576 (the repair stage's start)
     - -11.708
     - +0.130 (after the hold sessions)
     - 7
     - 
     - 
   * - demod-r29
     - demod
     - a6bcad9
     - repair stage on a copy of demod-r27's build folder, with the placed cells locked during hold repair; its route reached 0 markers after 11,824 s, stopped in the first antenna round's route
     - -2.576 (the repair stage's start)
     - -11.708
     - +0.130 (after the hold sessions)
     - 7
     - 
     - 
   * - demod-r30
     - demod
     - 1837a07
     - repair stage on another copy of demod-r27's build folder, with the guides cut at ten gcells before each route (runs/demod-r29.rst); stopped in its route's iteration 3, at the probe's counts
     - -2.576 (the repair stage's start)
     - -11.708
     - +0.130 (after the hold sessions)
     - 7
     - 
     - 
   * - demod-r31
     - demod
     - cbc0b5d
     - sign-off on a copy of demod-r30's build folder: SIGNOFF FAIL, 29 checks passed, ``electrical`` failed on one flop's net (566.7 fF against 300, 8 pins over the slew limit at slow) that the ECO's second antenna round routed again six times as long; own checks pass, the strict antenna reading and the clk-pin spread (0.095 ns) among them
     - +0.256
     - 0
     - +0.080
     - 7
     - 0
     - 3,800,050 (the ECO's figure)
   * - engine-f14
     - engine
     - 4826812
     - sign-off from an empty build folder, SIGNOFF PASS (27 checks), strict antenna reading passes; final.def byte for byte engine-f13's
     - +2.205
     - 0
     - +0.038
     - 0
     - 0
     - 220,504
   * - demod-r32
     - demod
     - 4826812, 1e4d8e1
     - sign-off from an empty build folder: SIGNOFF PASS, 30 checks; the last session routed the one net over the slew and capacitance limits again in a corridor (0.4897 to 0.0780 pF at slow); own checks pass but the listed ``pin_edges``, the strict antenna reading (0 gates) and the clk-pin spread (0.095 ns) among them
     - +0.256
     - 0
     - +0.082
     - 7
     - 0
     - 3,800,050 (the ECO's figure)

The records below explain the runs that decided something.

- `demod-r32 <demod-r32.rst>`_: runs engine-f14 and demod-r32, the present RTL from an empty build folder with the last
  session's slew and capacitance repair, signed off at both levels.
- `demod-r31 <demod-r31.rst>`_: the repair stage, the ECO and the budget stage with locked hold repair and cut guides,
  through sign-off of the top, which failed only on one net that an antenna round routed again.
- `demod-r29 <demod-r29.rst>`_: the repair stage with its cells locked during hold repair, on demod-r27's routed
  database; what sets the pace of its incremental route.
- `demod-r28 <demod-r28.rst>`_: the repair stage with a strong buffer beside weak drivers of long routes, on
  demod-r27's routed database.

- `demod-r27 <demod-r27.rst>`_: runs engine-f13 and demod-r27, the present RTL laid out from an empty build folder.
- `demod-r25 <demod-r25.rst>`_: runs demod-r25 and demod-r26, the AXI pins on the west edge, and why they went back to
  the north edge.
- `demod-r24 <demod-r24.rst>`_: runs engine-f11 and demod-r24, make signoff from an empty build folder, with the wall
  time of every stage, both levels signed off, the ECO's stop on a macro's bus-bit pin, the far tie cells, and what
  each post-route step did.

- `demod-r23 <demod-r23.rst>`_: the closure's fixes at their stages: the frozen outline, the AXI pins on the north
  edge (global-route overflow from 169 to none), the engines clocked with their partners at the tree, gated SRAM
  clocks checked, the antenna prediction in every routed round, and a tree bug found and fixed.
- `demod-p1 <demod-p1.rst>`_: first placement of the top, two RTL paths over the 5% bound, and the fixes up to demod-p3.
- `engine-f1 <engine-f1.rst>`_: the engine from synthesis to sign-off.
- `demod-r1 <demod-r1.rst>`_: the top's clock tree and a global route that did not converge.
- `engine-f2 <engine-f2.rst>`_: the engine routed again, the same figures, and the gatesim fix.
- `engine-f3 <engine-f3.rst>`_: the engine signed off, after a bench check that the control-logic mutant bar asked
  for.
- `engine-f4 <engine-f4.rst>`_: the engine rebuilt twice from the same inputs gave two layouts, with the antenna
  diodes at other sites; both are signed off, and the build holds engine-f3's.
- `engine-f10 <engine-f10.rst>`_: the engine's two layouts traced to a tie in ``optimize_mirroring`` in the
  scan-repair stage, which the environment decides; the detailed-route stage and its antenna repair repeat.
- `demod-g1 <demod-g1.rst>`_: the floorplan study at global route that moved the north engines and the sample SRAM (best of ten runs shown).
- `demod-r2 <demod-r2.rst>`_: the top on the new floorplan through global route.
- `demod-r4 <demod-r4.rst>`_: the top through detailed routing, GDS and its first sign-off run, with the own
  checks on the final files.
- `demod-r5 <demod-r5.rst>`_: the global router's adjustments that laid wires across the banks, the repair
  stage on the routed top, and the top's first sign-off run with routing, DRC and LVS clean.
- `demod-r6 <demod-r6.rst>`_: placement estimates scaled to extraction, the engines' input budgets in the SDC,
  the tree's repeaters and rebuffer chains, gap buffers for nets across a bank row, and the top's second sign-off
  run with antennas clean.
- `demod-r7 <demod-r7.rst>`_: the repair after routing again with the port-register balancing kept to flops; the
  top's sign-off open on slack, clocks and electrical only.
- `demod-r8 <demod-r8.rst>`_: the top from synthesis with the strobe off the sample counter's carry chain, the
  SRAMs clocked with the registers and the repair's wire model scaled; the engines' reset budget found in conflict
  with their hold at fast; stopped in the repair stage.
- `demod-r9 <demod-r9.rst>`_: the clock tree's late macro tree and gated branches traced to detoured wires
  round the SRAM rows and mended at the tree (branches within 0.08 ns after routing, hold repair 101 cells), the
  engine's abstract given antenna figures (engine-f5) and the strict antenna reading; stopped in the repair stage,
  whose new nets crossed the banks.
- `demod-r10 <demod-r10.rst>`_ (demod-r10 to demod-r14): the tree's gap links counted once (1,473 hold buffers at the tree), the repair
  stage's new nets taken through the gaps or along L guides and corridors, and the SRAM clocks kept near their
  drivers; the top's sign-off at setup -0.061 ns at slow and hold -0.094 ns in shift (demod-r11), and after the
  repair stage's new ECO at setup -0.063 ns and hold -0.027 ns at fast with fanout closed (demod-r13), and with
  the ECO's margins at setup -0.057 ns with hold met everywhere (demod-r14), still OPEN on slack, clocks and
  electrical.
- `demod-r15 <demod-r15.rst>`_ (demod-r15 to demod-r17, engine-f6 and engine-f7): pins found by exact name, the
  flow's extraction made sign-off's, and detoured nets routed again in the ECO (demod-r15: setup +0.003 ns in the
  flow's timing, its sign-off run lost with the machine); both levels from synthesis on a new machine, the tree's
  SRAM clocks 0.6 ns behind the registers that capture their read data (demod-r16, -0.694 ns at the tree), and the
  SRAM clocks moved onto tree nets near those registers' arrival (demod-r17, 0.000 ns at the tree; routed with
  0 markers, its repair stage not finished).
- `demod-r18 <demod-r18.rst>`_: the repair stage's SRAM clock moves kept to a step's gain (9 of 21 pins, its
  detailed route 11 markers in 58 minutes), the second route's guides taken through the gaps, the ECO's first
  route let go on with markers; the repair stage's second route signed off before the ECO at setup -0.065 ns at
  slow with no slew, capacitance or clock slew miss, and 23 shorts in the south control strip and over bank 5.
- `demod-r22 <demod-r22.rst>`_: the budget stage's hold session delays the clk pin of each engine that the tree
  clocks ahead of its partners; signed off (SIGNOFF PASS) with every engine's boundary skew within the project's
  0.300 ns (engine 1: -0.146 ns at slow, from -0.356 ns in demod-r21).
- `demod-r21 <demod-r21.rst>`_: the budget stage after the ECO, which puts gated SRAM clocks back on their gate's
  branch, repairs the engines' port budgets as the specification counts them and buffers weak drivers of long
  routed nets; the top built by make with the current flow and signed off (SIGNOFF PASS), flat timing and every
  engine budget met, engine 1's boundary skew 0.056 ns over the project's target.
- `demod-r20 <demod-r20.rst>`_: the south strip 20 um taller (global route overflow 199, detailed route 0
  markers in 63 minutes), tree buffers outside the core brought back, the repair stage split into make targets,
  and the second route taken round the symbol buffers (0 markers where the repair stage left 28); after the ECO
  setup -0.177 ns at slow behind a net taken round bank 6, and the symbol buffers' clock pins moved off their
  gated clock by the repair stage's clock balancing (SIGNOFF FAIL on slack, equiv and rtl).
- `demod-r19 <demod-r19.rst>`_: the second route through the gaps and the ECO on demod-r18's final-session
  database, signed off (SIGNOFF PASS): setup +0.297 ns at slow, hold met at every corner in both modes, no
  electrical or clock miss, routing, DRC and LVS clean; engine-f8, the engine rebuilt, signed off again.
- `demod-r3 <demod-r3.rst>`_: the routability study at global route that found the overloaded bank gaps and the
  Metal5 shadow of the sample SRAM.
- `own-checks <own-checks.rst>`_: each own check shown failing on a bad input.
- `engine-p1 <engine-p1.rst>`_: first synthesis and placement of the engine, and the choice of the hypothesis count.

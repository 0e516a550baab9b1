demod-r4: the top through every stage, and its first sign-off run
===================================================================

The top was built at commit cc99daa from synthesis to GDS, on the routed engine of the same commit (rebuilt from
its global route, with views identical to run engine-f2's), and ``signoff run`` (version 1.6d) judged it. The
floorplan is the one of run demod-r3's probe v3 with the gaps kept free of cells: bank gaps of 90, 65 and 44 um,
a west column of 180 um, routability-driven placement, and the outline of 3152 x 1970 um. Timing and antenna
repair at global route are off at the top, and the detailed router stops after 20 iterations (see the level's
settings). The global and detailed routes ran as the flow's stage scripts outside make, on 4 and 8 threads, the
thread counts that make gives them.

Stages
------

From the flow's logs, slow corner unless noted, both corners loaded in one session:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - +0.125
     - 0
     - -0.707
     - ideal clocks, before hold repair
   * - clock tree, after repair
     - -0.017
     - -0.017
     - +0.003
     - fast corner reads -1.569 ns hold, the generated-clock artifact of run demod-r3
   * - global route
     - -3.697
     - -179.4
     - -1.115
     - overflow 1,972 after 15 iterations; no repair
   * - detailed route, flow's extraction
     - -3.118
     - -222.0
     - -0.571
     - 1,871 router markers after 20 iterations and two antenna rounds

Global route overflow by layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          312700        105513           33.74%             0 /  2 / 173
  Metal3          517509        212760           41.11%             3 /  0 / 303
  Metal4          541085         90317           16.69%             0 /  2 / 756
  Metal5          688228        178361           25.92%             3 /  0 / 740

Binned by region, 713 of the 1,972 lie over the second north bank (B1) in the vertical direction, 439 in the
channel in the horizontal direction, 177 over the second south bank (B5) and 167 beside the sample SRAM. The bank
channel's middle cuts reach 91% of their Metal3 tracks and 76% of Metal5 (``global_route_bank_channel``).

The detailed router went from 21,133 violations in its first pass to about 600 at iteration 15, and its antenna
rounds (406 nets after the first route, 2 after the second round) raised that to 1,871: 1,611 shorts and 84
spacing markers on Metal4, 58 shorts and 86 spacing markers on Metal5, 32 Via4 cut spacing markers. 1,581 of the
Metal4 shorts are with VDD or VSS, at x = 1,100 to 1,500 um over the banks B1 and B5: the routes that global
routing took straight across a bank, which the detailed router could only lay over the SRAMs' Metal4 supply pins.
The stage took 50 minutes on 8 threads; GDS through KLayout took 11 s.

Sign-off
--------

``signoff run signoff/demod.toml -j 8`` on this build:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - pass
     - lock, design, size, bench, coverage, mutants and goals; and placement, crossings, grid, parasitics, corners,
       constrained, exceptions, sdc, power, macros, ir and gatesim, whose items all passed and which failed only
       because signoff/pending still held a row for them (the rows are gone)
   * - structure
     - ``s_axi_bresp[0]`` constant and ``s_axi_wstrb[3:0]`` unread. Both are the interface's (write responses
       are OKAY or SLVERR, and ``wstrb`` is ignored), and are now listed under ``[[allow]]``: a run of
       ``--only equiv,structure`` passes structure.
   * - equiv, rtl
     - 8 of 3,862 macro inputs differ: the engines' ``scan_in`` pins, which the stitching drives and the RTL ties
       low. With ``scan_en`` at 0 the engines do not read them, and ``[[inserted]]`` now holds them at 0: a run of
       ``--only equiv,rtl`` passes both (6 of 6 each). The three undecided registers of rtl went with it.
   * - antenna
     - 2 nets: ``ret_data[90]`` on Metal3 (ratio 389.6 against 200) and ``net13474`` on Metal3 (279.7).
   * - electrical
     - slew on 460 pins at slow (worst 7.01 ns against 2.507 at ``u_crossbar.g_bank[2].u_slice.read_addr[8]``),
       capacitance on 195 pins (worst 1.30 pF against 0.6), fewer at typ and fast, in both modes.
   * - slack
     - setup -4.304 ns at slow (216 of 9,401 endpoints, worst ``u_control.entry_engine[0]`` to
       ``u_control.u_merge.entry_cell[3]``); recovery -1.400 ns (731 of 1,357 endpoints, from the core reset
       synchronizer, whose output drives 200 fF and then an ``a21oi_1`` with 289 fF at a 2.7 ns slew); hold
       -0.375 ns at slow at the symbol buffer's ``B_DIN`` (36 endpoints) and -0.331 ns at fast on scan inputs
       (368 endpoints), in both modes.
   * - clocks
     - clock slew 587.56 ps against 150 on 11 of 4,179 clock pins at typ, in both modes.
   * - routing
     - 50 shorts and 611 rule markers (554 Metal4 shorts, 24 Metal4 and 19 Metal5 spacing, 8 Metal5 shorts, 6
       Via4 cut spacing), all at the over-bank routes above.
   * - lvs
     - one supply short (VDD to VSS through the routing shorts); and the engine is not shown clean inside,
       because its own run is open on the mutant bar.
   * - drc
     - 22 markers in the GDS (M4.b 6, M4.e 2, M5.b 13, V4.b 1); those that the report lists lie over B1 and
       B5, at the same routes. The deck took 49 minutes.
   * - levels
     - open: the engine's own run says OPEN (its control-logic mutant bar). With ``report`` now given for the
       engine's ``[[macro]]``, the check reads that run's verdict.

Worst slack by mode and corner from the sign-off report (ns; TNS in brackets where endpoints miss; the
recovery miss of -1.400 ns at slow, 731 endpoints and -382.7 ns in all, is apart):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup at slow
     - Setup at typ and fast
     - Hold at slow
     - Hold at typ and fast
   * - func
     - -4.304 (-178.5)
     - +0.763, +1.675
     - -0.375 (-4.32)
     - -0.320 (-11.72), -0.331 (-28.62)
   * - shift
     - +17.101
     - +18.105, +18.688
     - -0.375 (-4.32)
     - -0.320 (-11.72), -0.331 (-28.61)

The top's timing rests on the engine's Liberty views. Power is 53.0 mW and the top's static IR drop 0.265%.
The verdict was SIGNOFF FAIL, for the stale pending rows; with the rows and the configuration brought up to date,
``--only levels,structure,equiv,rtl`` passes structure, equiv and rtl and leaves levels open, and every other
miss above is now a pending row.

The engine's own run on the same build (``signoff run signoff/engine.toml -j 4``) gave SIGNOFF OPEN with 27
checks passed and the control-logic mutant bar open, and the figures of run engine-f2: setup +2.009 ns, hold
+0.039 ns, 0 DRC, LVS clean, IR drop 0.038%, 4.96 mW.

Own checks on signoff's final files
-----------------------------------

- Scan flush: all eight top chains (1,044 or 1,045 flops each, 521 or 520 of the top's and one engine chain) and
  the engine's two chains trace as the stitching reported and flush at 40 ns. Passes.
- Flat timing in sta with both levels' extracted parasitics: setup -4.304 ns and hold -0.375 ns at slow, setup
  +1.590 ns and hold -0.331 ns at fast. The engines' port budgets miss: ``rst_n`` arrives up to 7.61 ns and
  ``cfg_`` inputs up to 7.66 ns against 3.5 ns, and ``cfg_``, ``corr_`` and ``ret_`` inputs have hold misses at
  fast. Fails.
- Latency table (doc/handoff/latency_table.rst): all 32 engine-bank pairs have a negative figure. Request setup
  is -1.508 ns at worst (engine 1 to bank 2, P1 to S2), request hold -0.134 ns at slow and -0.296 ns at fast
  (S2 to the SRAM), return hold -0.144 ns at fast (P5 to E6); return setup keeps at least +0.090 ns. Fails.
- Targets: keep-out, pin sides and orders, the 39.84 um engine channels and the drop of both levels added
  (0.265% + 0.038% = 0.303% against 3%) pass. The boundary skew of the north engines 0 and 1 is 0.387 and
  0.580 ns at slow (0.336 and 0.366 ns at fast), and the insertion delay at the four engine clock pins spreads
  by 0.629 ns at slow: the tree reaches the north engines later than its own registers near them. Fails. Hold and setup inside the engines are the engine's own run's.

Diagnosis and what is next
--------------------------

- The routing shorts, most of the router's markers and the B1 overflow are one cause: wires that cross a bank row
  away from a gap. Over B1 they are mostly the return lanes and request taps of engine 1 (``u_crossbar.lane_data``,
  ``u_crossbar.g_engine``), whose pins lie at the engine's west end, 150 to 350 um west of the second gap. A probe
  on this floorplan with the engine's request and return pins moved next to its clock pin, in the middle of its
  edge, where both engines of a row face their gaps (probe v5 of the study, engine placed and its views taken
  from placement), gave 1,513 overflow against 1,850 for the same floorplan without the move, with the vertical
  overflow over B1 down from 750 to 452 and the return lanes gone from it. The same probe repeated on the
  routed engine with the moved pins (its own flow through detailed route, 0 markers, slow setup +1.572 ns in the
  flow's extraction against +2.287 ns) gave 1,954 overflow: 481 over B1, but 283 over B5 against 177. The move
  shifts the overflow more than it removes it, so it was not taken; how the gaps are reached stays open.
- Moving the AXI pins below the sample SRAM as well (probe v6) gave 3,208, so the pins stay in the north half.
- The slew, capacitance and setup misses lie on nets that the placement-time repair sized for shorter routes:
  the top needs a repair stage on the routed database (repair_design and repair_timing on extracted parasitics,
  then an incremental detailed route), which the flow does not have yet.
- Hold repair at the tree still runs with both corners loaded, so it spends buffers on the false fast-corner
  misses of ``reg_clk`` paths. Each corner's hold repair belongs in a session of its own.
- The clock tree's insertion delay is about 4.4 ns at slow, half the period, from long delay-buffer chains that
  balance the top's registers to the engines' and SRAMs' latencies; that much insertion delay carries about
  0.2 ns of the 5% derate on every path.

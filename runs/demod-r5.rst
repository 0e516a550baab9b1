demod-r5: the bank gaps opened to the global router, and repair on the routed top
=================================================================================

Run demod-r4 left 1,871 detailed-route markers, nearly all of them Metal4 shorts with the SRAMs' supply pins over
banks B1 and B5. This run found their cause in the global router's layer adjustments, changed them, and added a
repair stage on the routed database. The top was built with make from synthesis at commit 8e29e37, on the engine
of run engine-f2, whose views are unchanged.

Cause
-----

The congestion report of demod-r4 shows the vertical overflow over the banks as gcells of capacity 0 and usage 1
or 2, on 43 nets over the north row and 16 over the south row (return lanes of engine 1, request taps, repair
buffers and four clock nets). The gaps themselves had no overflow. A count of the global routes across the middle
of each bank row put about 20 routes in each 7.2 um gcell of a gap, which is the capacity that the adjustments of
0.5 on Metal2 and 0.15 on Metal4 leave there, against 30 real tracks. With the gaps full, the router took the last
nets straight across the banks, and the detailed router, which keeps to the guides, could only lay them over the
SRAMs' Metal4 supply pins.

A region adjustment that frees the gaps alone was tried again, as a reduction outside the gaps over layer
adjustments of 0: the router's resources on Metal2 and Metal4 rose to 84 and 61 million, as in run demod-r3, so
the command can't serve here. Three probes routed the placed database of demod-r4 (after the tree) with 15
congestion iterations and only the adjustments changed:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Adjustments on Metal2, Metal3, Metal4, Metal5
     - Overflow
     - Nets across a bank
     - Slow setup at global route (ns)
     - Note
   * - 0.5, 0.3, 0.15, 0.15 (demod-r4)
     - 1,850
     - 42 north, 11 south
     - -3.892
     -
   * - 0.3, 0.3, 0.05, 0.15
     - 827
     - 17 north, 7 south
     - -2.120
     -
   * - 0.4, 0.3, 0, 0.1
     - 363
     - none
     - -1.568
     - taken

Metal4 and Metal5 hold few pins, so their adjustments mostly took tracks that only the gaps could give, while
Metal2, which the cells' pins crowd, keeps the largest adjustment. In the probe taken, what remains of the vertical
overflow over a bank lies in the gcells at a bank's edge, where pins are reached, and no net crosses a bank.

Routing
-------

Global route of the top with the new adjustments: overflow 368 (demod-r4: 1,972), of which 214 lie in the bank
channel in the horizontal direction. The channel's middle cuts use up to 85% of their Metal3 tracks and 77% of
Metal5 (``bank_channel.txt``).

The detailed router reached 0 violations in its ninth iteration (20,952 after the first), in 35 minutes on 8
threads with its two antenna rounds (433 nets after the first route, 21 after the second, each routed back to 0
violations). One net is over the antenna ratio after the second round.

Repair on the routed top
------------------------

Placement-time repair had sized the long nets for the routes that the estimates gave, so the top now has a stage
after detailed routing (``flow/route_repair.tcl``, commit 5d07dab) in three sessions:

- extraction of the routed database. A first version extracted in the repair session itself, and the detailed
  router then stopped on DRT-1010 at 62 nets whose ends at SRAM pins the extraction had rewritten off the grid;
- hold repair with the fast corner alone, on the extracted parasitics: -0.390 ns to +0.050 ns, 1,436 cells new,
  moved or resized. In a session with both corners the same repair found 749 endpoints and -1.806 ns, nearly all
  of them ``reg_clk`` paths whose generated clock carried the slow corner's latency;
- repair_design, setup and hold repair at the slow corner, legalization with every unchanged cell locked, then
  incremental global and detailed routing of the 2,347 nets whose pins changed or moved, one antenna round and
  fill. The router went from 17,783 violations to 1 in 25 iterations, the antenna round from 3,982 back to 1, and 9
  nets stay over the antenna ratio. The sessions took 13 s, 12 minutes on 4 threads and 30 minutes on 8.

The repair judged the new nets by wire-load models (EST-0027), since only the routed nets had parasitics, and it
inserted buf_1 fanout buffers that now drive up to 510 fF of routed wire at a 2.6 ns slew. Sign-off's slack
moved as follows (slow corner, func mode):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Routed
     - After the repair
     - Note
   * - Setup WNS (ns), endpoints
     - -2.191, 172
     - -3.238, 184
     - be_abort through a new buf_1 (2.18 ns)
   * - Recovery WNS (ns), endpoints
     - -1.867, 600
     - -2.931, 142
     - reset tree from the core synchronizer
   * - Hold WNS at fast (ns), endpoints
     - -0.297, 129
     - -0.005, 1
     -
   * - Slew and capacitance pins at slow
     - 391, 169
     - 251, 124
     -
   * - Antenna nets
     - 1
     - 9
     - after the stage's one antenna round

The "routed" column is a partial sign-off run (``--only`` on the layout and timing checks) on the routed
database before the repair, written out as DEF and streamed to GDS by the flow's script in a scratch checkout.
Routing and DRC passed there as well.

Sign-off
--------

``signoff run signoff/demod.toml -j 8 --record`` on the final files of the repair stage (commit 5d07dab, with the
engine of run engine-f3)::

  OPEN  antenna      0 of 1 items passed
  OPEN  electrical   9 of 19 items passed
  OPEN  slack        35 of 39 items passed
  OPEN  clocks       9 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed, 1824 s
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN demod (not signed off): 26 passed; open: antenna, slack, clocks, electrical

Worst slack by mode and corner (ns; TNS and failing endpoints in brackets):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup at slow
     - Setup at typ and fast
     - Hold at slow and typ
     - Hold at fast
   * - func
     - -3.238 (-126.7, 184)
     - +1.342, +2.151
     - +0.112, +0.080
     - -0.005 (1)
   * - shift
     - +17.335
     - +18.254, +18.750
     - +0.112, +0.080
     - -0.005 (1)

Recovery at slow is -2.931 ns (142 endpoints), from the core reset synchronizer through the reset tree, and passes
at typ and fast. The static drop is 0.246% on VDD and 0.262% on VSS. Power is 72.7 mW against 53.0 mW in
demod-r4, with each engine counted at 4.965 mW in both; the rise was not analyzed. The figures went to
runs/signoff.csv.

Own checks on signoff's final files
-----------------------------------

- Scan flush: the engine's two chains and the top's eight trace as stitched and flush at 40 ns. Passes.
- Latency table (doc/handoff/latency_table.rst): every one of the 32 engine-bank pairs meets setup and hold. The
  worst figures are request setup +2.176 ns and return setup +0.227 ns at slow, request hold +0.021 ns and return
  hold +0.038 ns at fast (demod-r4: all 32 pairs negative). Passes.
- Targets: keep-out, pins, channels, the added drop (0.262% + 0.038%) and, now, the engines' boundary skew (at
  most 0.137 ns at slow) and the spread of insertion at the four engine clock pins (0.298 ns at slow) pass.
- Flat timing: setup -3.238 ns at slow as sign-off gives, hold +0.145 ns at slow and +0.021 ns at fast. The
  engines' input budgets miss at slow at every engine: ``cfg_`` inputs arrive up to 7.228 ns, ``rst_n`` up to
  7.156 ns and ``eng_start`` up to 5.759 ns against 3.5 ns. At fast, ``corr_`` and ``ret_`` inputs of engines 1
  and 2 arrive up to 0.050 ns before the budget's 0, and two engine outputs need up to 0.035 ns of hold. Fails.

What is next
------------

- The repair stage needs to see the routes of the nets that it creates, or at least to keep its new buffers
  strong enough for them.
- The engines' input budgets: the ``cfg_`` and ``rst_n`` nets come from the register block and the reset
  synchronizer in the west column, 0.5 to 2.5 mm from the engines, so they need repeaters placed along the way or
  a register stage near each engine, which is an RTL change that this report now gives the reason for.
- The clock slew at typ: one level-6 tree buffer stands north of the north bank row and drives its leaves in the
  channel through the second gap.

Probe: stronger buffers in the repair
-------------------------------------

After the run, the slow-corner session was run again through make on the same routed database with buf_1 and
buf_2 kept out of repair, margins of 30% on slew and capacitance, and two antenna rounds. repair_design then found
297 slew and 288 capacitance misses (94 and 80 before) and inserted 224 buffers in 454 nets, and the router ended
with 0 markers. The first antenna round stopped on DRT-0352 (input route guides are congested) until
``repair_antennas`` was given ``-allow_congestion``; with it, two rounds left 2 nets over the ratio. Timing came
out worse by the flow's own extraction at slow: setup -3.647 ns (TNS -392.8 ns) against -2.415 ns (TNS -108.6 ns)
for the committed stage, and slews up to 6.98 ns. With the two small buffers kept out, repair_design took the
delay cell sg13g2_dlygate4sd3_1 as a buffer 216 times, on the reset tree as well. The change was not kept. Keeping
the delay cells out of repair_design, and judging its new nets on real routes, are the next steps.

Known weaknesses
----------------

- The repair after routing sizes the nets that it creates by wire-load models, since only the routed nets carry
  parasitics, and its buf_1 fanout buffers now drive long routes. This is why setup and recovery at slow came out
  worse than before the stage.
- Hold repair at the tree still runs with both corners loaded and spends delay cells on the false fast-corner
  misses of ``reg_clk`` paths. Only the repair after routing takes hold one corner at a time.
- The tree's insertion delay is about 4.3 ns at slow, half the period, from delay-buffer chains that balance the
  top's registers to the engines' and SRAMs' latencies.

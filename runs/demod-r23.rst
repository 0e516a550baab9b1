demod-r23: the closure's fixes at their stages, on the frozen outline with the AXI pins on the north edge
========================================================================================================

What changed from demod-r22
---------------------------

- The floorplan draws the frozen outline, 3152 x 1970 um, and stops if the synthesized areas need a wider die
  (commit 5c33bbd). They need 3,151 um; with a utilization of 0.51 in a scratch copy the flat area needs 3,176 um
  and the floorplan stops.
- ``balance_sram_clock_pins`` offers a gated SRAM only its own branch, and ``check_gated_sram_clocks`` stops a
  stage whose balancing left a gated SRAM clock pin off its gate's branch (commit afeeaed). The check fails on
  demod-r20's final database (the symbol buffers' four pins) and passes on demod-r22's.
- The tree stage measures each engine, its clk pin's arrival plus its view's insertion, against the top's
  registers that talk to it at slow and fast, and delays an early engine's clk pin (afeeaed). The budget stage
  reports the figures instead of adding its own clk-pin buffer.
- Every routed antenna round predicts the strict antenna reading of the gates on nets into SRAM inputs and on nets
  that no cell drives, and gives those at 150 or more a diode (``scripts/antenna_predict.py``, commits df1136f,
  59a1ede).
- The repair sessions read the SPEF before and after the SDC, and the ECO's shift hold session runs at fast alone;
  the ECO's hold margin is 0.10 ns (specification, ECO margins).
- The AXI pins moved to the north edge, Metal5 keeps all its tracks at global route, and the global router runs 30
  congestion iterations (commit bda3a73, from the probes below).
- A move of an SRAM clock pin no longer picks a tree net that an earlier move took away (commit below).

Probes at global route
----------------------

Each probe ran the stages in a scratch folder at 4 threads from the top's netlist as synthesized again at commit
5c33bbd (27,845 cells, as demod-r22's), on engine-f9's views, with the flow of commit afeeaed and the change
named.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Change
     - Overflow
     - Over the sample SRAM
     - Channel
     - Setup at slow (ns)
   * - none (the flow of afeeaed; demod-r22: 199)
     - 169
     - 57
     - 72
     - -1.295
   * - 50 congestion iterations in place of 15
     - 202
     - 106
     - 50
     - not read
   * - AXI pins on the north edge, Metal5 adjustment 0
     - 6
     - 0
     - 2
     - -0.249
   * - the same, 30 congestion iterations
     - 0
     - 0
     - 0
     - -0.621

.. image:: ../doc/images/demod_congestion_r22.png
   :width: 640
   :alt: Overflowed gcells of demod-r22's global route over its placed top: red horizontal, blue vertical

The picture (``scripts/congestion_image.py``) shows the 171 gcells of demod-r22's global route over capacity (199
overflow, the same placement as this run's first probe): the column over the sample SRAM in the north-west, the
channel at the mouths of the first and second bank gaps, the south strip beside them, the west column's top and
the corner under the keep-out. With the AXI pins on the west edge's north half, behind the sample SRAM, the congestion report named the AXI data
and address nets (``s_axi_wdata``, ``s_axi_rdata``, ``s_axi_araddr``) in most of the 45 overflowed gcells over the
SRAM, at a horizontal capacity of 0 to 2. The SRAM's obstructions and its macro grid block every layer below TopMetal1,
and the only other way, the 40 um lane beside it, overflowed too. More congestion iterations made it worse. On the
north edge the AXI pins sit right above the register logic: the placed top then read -0.071 ns of setup at slow
where it had read -3.445 ns, and the tree -0.422 ns where it had read -2.490 ns.

Tree
----

On the placement with the AXI pins on the west edge, engine 1's partners arrived +0.253 ns after it at slow and
+0.126 ns at fast, and two buffers took that to -0.026 and +0.021 ns. On the placement with the pins on the north
edge, the first tree gave:

::

  cts: engine clk pins: g_engine[0].u_engine 2 buffers, partners +0.247 / +0.149 ns at slow / fast, then -0.049 / +0.028;
  g_engine[1].u_engine 3 buffers, partners +0.457 / +0.219 ns at slow / fast, then +0.055 / +0.063; g_engine[2].u_engine
  0 buffers, partners +0.018 / +0.033 ns; g_engine[3].u_engine 0 buffers, partners -0.019 / +0.036 ns
  cts: 4 SRAM clock pins behind a clock gate, each on its gate's branch

The same tree left bank 4's ``B_CLK`` without a clock: its balancing printed ``from 4.235 ns to -inf (tree net n,
223 um away); 15 buffers removed, 20 added``. The taps were read once, bank 0's ``B_CLK`` had just taken 19 buffers
of its old chain away, and bank 4's pin chose one of their destroyed nets. The pin hung on a loop of 20 buffers
from the tree stage to the routed database, and the repair stage's balancing stopped on it (no clock arrival). The
move now leaves destroyed nets out and stops when a pin loses its clock. The tree built again from the stitched
placement keeps bank 4's pin on its own net with two step buffers (4.235 to 4.435 ns against 4.435 ns), gives the
engines the same buffers (engine 2 now at -0.003 and +0.026 ns), and reads the same slack after its repair, -0.422 ns
at slow and 0.000 ns at fast, hold +0.033 and +0.034 ns.

Detailed route on the first tree
--------------------------------

The detailed route of the first tree (before the fix above) shows the new antenna rounds:

::

  [INFO DRT-0199]   Number of violations = 0.
  detail_route: antenna repair round 1                    (the router's check: 374 nets)
  detail_route: antenna round 1: 13 gates at or over a predicted ratio of 150, the worst
    u_sample_buffer.u_sram.u_macro/A_BIST_DIN[41] at 368.4
  detail_route: antenna repair round 2                    (9 nets)
  detail_route: antenna repair round 3                    (3 nets)
  detail_route: 0 gates left at or over a predicted ratio of 150
  detail_route: 0 routing markers
  detail_route: slow: setup wns -1.111 ns, tns -4.015 ns, hold wns -1.288 ns

The stage took 4,876 s at 8 threads, with CI and other runs beside it. The repair stage's extraction and hold sessions then took 19, 82 and 63 s, and its final session stopped at the SRAM clock balancing (above).

Probe of the antenna rules on demod-r22's final database
--------------------------------------------------------

One round of ``protect_sram_routes`` (the first form of the antenna rule, SRAM inputs only) on a copy of
demod-r22's final database put 14 diodes beside SRAM inputs at or over 150, rerouted their nets with 0 markers,
and left no SRAM input at or over 150 in the prediction. The strict deck on the GDS of that DEF then read no SRAM
gate over 200, and one new gate at 233.8, three polygons of ``input5675``, the input buffer of ``scan_in[3]``: a
port's net has no driver inside the block, and its reroute had climbed to Metal5. The prediction puts it at 234.3,
so the rule covers the nets that no cell drives since commit 59a1ede. The six SRAM gates that demod-r22's reading
flagged belong to bank 1's ``B_ADDR[6]``, bank 0's ``A_ADDR[0]`` and the sample SRAM's ``A_BIST_BM[16]``; the
records of demod-r21 and demod-r22 named ``B_ADDR[2]`` and ``A_MEN``/``A_REN``, whose pins lie under them.

Detailed route on the rebuilt tree
----------------------------------

Make ran the stages from the tree again at commit 729f398's flow files (``make THREADS=4`` with the earlier
stages and the engine's files held as they were, ``-o``): the tree 955 s, scan repair 74 s, global route 282 s with
no overflow, the detailed route 4,544 s at 12 threads, beside CI and sign-off runs.

::

  detail_route: antenna round 1: 13 gates at or over a predicted ratio of 150, the worst
    u_crossbar.g_bank\[7\].u_slice.u_bank.u_macro/A_ADDR[1] at 236.7   (the router's check: 366 nets before)
  detail_route: antenna repair round 2                    (7 nets)
  detail_route: antenna repair round 3                    (3 nets)
  detail_route: 0 gates left at or over a predicted ratio of 150
  detail_route: 0 routing markers
  detail_route: slow: setup wns -1.519 ns, tns -7.305 ns, hold wns -1.361 ns
  detail_route: fast: setup wns 1.026 ns, tns 0.000 ns, hold wns -2.061 ns

The repair stage's extraction and hold sessions took 31, 110 and 60 s and left hold at +0.148 ns at slow and
+0.051 ns at fast in the flow's timing. Its final session balanced the SRAM clock pins on the extracted routes
without losing one (bank 4's ``B_CLK`` went to a tree net 133 um away and 17 buffers of its old chain went), passed
the gated clock check, changed 192 cells, and was in its first antenna round when this record was written:

::

  route_repair: u_crossbar.g_bank\[4\].u_slice.u_bank.u_macro/B_CLK from 4.568 ns to 4.375 (tree net net21850,
    133 um away), against 4.365 (0 capture registers); 17 buffers removed, 0 added
  route_repair: 4 SRAM clock pins behind a clock gate, each on its gate's branch
  route_repair: 192 cells new, moved or resized; 429 nets changed, 305 of them lost their wires

Engine release reading
----------------------

``signoff run signoff/engine.toml --release -j 3`` on the engine rebuilt at commit afeeaed (the same final.def as
engine-f9, layout A of run engine-f10):

::

  PASS  record       16 of 16 items passed, 0 s
  figures: ... synth_cells=15849 ... power_mw=4.9643 period_ns=8.68 setup_slack_ns=1.8827 hold_slack_ns=0.038615
  SIGNOFF PASS engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The mutants check lists its 7 survivors as notes and passes. The top's release reading needs the clean run.

Post-route chain
----------------

The post-route sessions were then run on this build folder at commit 6b4aaf5 by a shell script that follows the
Makefile's rules session by session (keeping and restoring each session's files as the rules do), on 4 threads in
place of the Makefile's 12, beside the clean run demod-r24 on the same machine. Routes at 4 threads need not equal
those at 12, so these figures stand for this chain alone. Each session's timing in the flow's own reading at slow
(functional mode, setup and hold; the ECO's hold session in shift mode at fast):

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time (s)
     - What it changed
     - Setup (ns) after
     - Hold (ns) after
   * - repair, final
     - 3,378
     - 192 cells; one diode in a second antenna round; 0 markers
     - -0.079
     - +0.148
   * - second route
     - 2
     - nothing: no net with markers
     - -0.079
     - +0.148
   * - ECO route
     - 1,090
     - corridors for detoured nets on paths within the setup margin, routed again; 0 markers
     - -0.044
     - +0.148
   * - ECO hold (shift, fast)
     - 55
     - 168 cells, from +0.008 to +0.100 ns
     - (shift +18.558)
     - +0.100 (shift, fast)
   * - ECO final
     - 1,594
     - one clock net over the fanout of 8 split, one net over the slew limit buffered (``u_crossbar.lane_data[141]``); 10 cells
     - +0.024
     - +0.226
   * - budget, hold (fast)
     - 47
     - 140 engine ports short of their hold budget by up to 0.149 ns: 158 delay cells
     - +2.307 (fast)
     - +0.073 (fast)
   * - budget, setup and route
     - 1,876
     - no engine input over its budget; two nets within 0.1 ns buffered; 0 markers
     - +0.104
     - +0.226
   * - second route of the ECO
     - 2
     - nothing: no net with markers
     - +0.104
     - +0.226

``signoff run signoff/demod.toml --only parasitics,corners,slack,electrical,clocks,constrained,exceptions,sdc -j 4``
on this final database (a partial run, no sign-off): all eight pass, setup +0.104 ns and hold +0.073 ns, 21,638
endpoints timed:

::

  PASS  electrical   19 of 19 items passed, 152 s
  PASS  slack        39 of 39 items passed, 152 s
  PASS  clocks       13 of 13 items passed, 233 s
  figures: period_ns=8.68 setup_slack_ns=0.10393 hold_slack_ns=0.073469 timed_endpoints=21638 ...
  SIGNOFF PARTIAL demod (not signed off): 8 passed; not run: lock, design, bench, ...

What this chain shows for the post-route steps: the repair stage's final session and the ECO's three sessions each
repaired misses that the one before left (setup -1.519, -0.079, -0.044, +0.024 ns), and the budget stage's hold
session found 140 engine ports short at fast after all of them; the two second routes had nothing to do.

Not run
-------

The full sign-off, the own checks and the strict reading of this run's GDS: its engine views come from an engine
build that has not been signed off, and the clean run demod-r24 supersedes it.

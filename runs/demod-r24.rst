Runs engine-f11 and demod-r24: make signoff from an empty build folder
=======================================================================

``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 6b4aaf5, with build/ a link to an
empty folder, on this 15-core machine. The engine is run engine-f11 and the assembled top run demod-r24. The first
invocation stopped in the ECO's first session after 7,546 s, on a fault of that session (below); it was fixed in
commit 242fd88, and a second invocation in the same folder at that commit went on from the repair stage, whose
stamp the fix had changed. So the run is not the one invocation that the closure asks for: the stages before the
repair stage ran once, the repair stage twice (with the same figures both times), the rest once.

Stage wall times
----------------

From make's own ``done in`` lines. Make ran the engine's stages and the top's synthesis side by side; the top's
floorplan waits for the engine's routed views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Engine (s)
     - Top (s)
     - Threads
   * - synthesis
     - 21
     - 45
     - 1
   * - floorplan, scan flops, power grid
     - 3
     - 9
     - 4
   * - global placement
     - 41
     - 222
     - 4
   * - detailed placement, scan stitching
     - 12
     - 39
     - 4
   * - clock tree
     - 45
     - 691
     - 4
   * - scan repair
     - 18
     - 77
     - 4
   * - global route
     - 19
     - 266
     - 4
   * - detailed route (with its antenna rounds)
     - 1,088
     - 3,204
     - 4 / 12
   * - GDS, views
     - 39
     - 17
     - 1 / 4
   * - repair stage: extraction, hold, hold at fast, final
     -
     - 17, 90, 36, 1,380 (second invocation: 29, 126, 48, 1,260)
     - 4 / 12
   * - second route
     -
     - 2
     - 12
   * - ECO: route, hold, final
     -
     - 341, 56, 817
     - 12 / 4 / 12
   * - budget stage: hold, setup and route
     -
     - 68, 863
     - 4 / 12
   * - second route of the ECO
     -
     - 2
     - 12
   * - strict antenna reading
     - 210
     - 1,620
     - 2
   * - ``signoff run``
     - 1,277
     - 3,694
     - 4 / 12
   * - own checks
     -
     - 370
     - 2

The engine's chain took 21 minutes from the start to its views, and its sign-off (21 minutes) ran beside the
top's placement and tree. The top from its floorplan to the ECO's first session took 6,671 s; the repair stage's
final session 1,260 to 1,380 s and the detailed route 3,204 s are the longest steps before sign-off. Counting each
stage once, the chain to the top's GDS took about 9,700 s (2 h 42 min); the top's sign-off, whose DRC alone took
3,683 s, and the own checks then took 4,064 s, so about 3 h 50 min in all, within the five hours that the closure
allows. The first invocation ended at 06:00 UTC after 7,546 s; the second ran from 06:33 to 08:41 UTC.

The fault that stopped the first invocation
-------------------------------------------

::

  route_repair: default: setup wns -0.666 ns, tns -4.536 ns, hold wns 0.113 ns
  Error: route_repair.tcl, 147 eco_route: no pin u_sample_buffer.u_sram.u_macro/A_BIST_DIN[16]

The ECO's first session takes every pin that ``report_check_types -max_slew -max_capacitance -violators`` lists and
looks it up with its brackets escaped. That matches an instance whose name holds brackets but not a macro's bus
bit, and the session stopped, as it should on a name it cannot find. Commit 242fd88 escapes the instance part and
tries the port part as written; a probe on this database found all five kinds of name (a bus bit, a macro pin, a
flop pin, an output port, and an unknown name, which still stops the session).

The two pins behind it are the sample SRAM's ``A_BIST_DIN[16]`` and ``A_BIST_BM[16]``, at 0.74 and 0.68 ns of slew
against their limit of 0.60 in the flow's reading after the repair stage. Each is tied by a ``sg13g2_tielo`` that
the global placer had put 780 to 800 um away, and ``A_BIST_BM[16]`` is the pin that the strict antenna reading
flagged on demod-r22 (205.2). The tie cells of the sample SRAM (204) stood up to 870 um from their pins after global
placement, in a column east and south of the logic that fills the corner beside the SRAM; every other tie was
within 100 um. Commit 8389098 moves each tie cell more than 20 um from its loads onto them before legalization
(probe on this run's global placement: 702 of 6,103 moved, the farthest 111.9 um from its loads afterwards, timing
at detailed placement unchanged). This run does not have that change.

Engine, run engine-f11
----------------------

Its final.def is byte for byte the one that run engine-f10's two chains without ``optimize_mirroring`` in the
scan-repair stage gave (MD5 b82865b0cffc9dedcd8ffbe0709b4c34 for all three), so a third build from the same inputs,
in another folder and make invocation, repeated that layout: setup +2.219 ns at slow in the flow's reading after
the detailed route, 0 markers.

::

  signoff: engine: SIGNOFF PASS engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  figures: ... cell_area_um2=2.2049e+05 wire_length_um=5.2464e+05 power_mw=4.9643 period_ns=8.68
    setup_slack_ns=2.2267 hold_slack_ns=0.036128 timed_endpoints=4760
  antenna_strict: 0 gates reported; 0 over the kit's ratio of 200, 0 over 220; 0 under other rules of the deck

``signoff run signoff/engine.toml --release -j 4 --out build/signoff_release/engine`` on the same files, beside the
top's repair stage (1,055 s)::

  SIGNOFF PASS engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Top, run demod-r24: the flow's figures by stage
-----------------------------------------------

At slow unless named; the repair stage and the ECO time on their own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - detailed placement
     - -0.029
     - -0.048
     - -0.679 (ideal clocks)
     - design area 3,695,698 um2, 61%
   * - clock tree
     - -0.323
     - -0.323
     - +0.020 (fast +0.035)
     - engine 1 three buffers on its clk pin: partners +0.345 / +0.166 ns at slow / fast before, -0.059 / +0.010 after; engine 0 +0.026 / +0.049, engine 2 -0.222 / -0.075, engine 3 -0.057 / +0.020, no buffer
   * - global route
     - -1.594
     - -17.083
     - -1.315
     - overflow 0
   * - detailed route
     - -1.527
     - -14.309
     - -1.450
     - 0 markers; 14 diodes at gates predicted at 150 or more (the worst bank 1 ``B_CLK``, 221.4), none left
   * - repair stage, final
     - -0.666
     - -4.536
     - +0.113
     - 153 cells; the SRAM clock pins balanced, each gated pin on its branch; one diode; 0 markers
   * - ECO route
     - -0.711
     - -4.739
     - +0.113
     - 7 detoured nets given corridors: two clock, the two tie nets above, three on setup paths
   * - ECO hold (shift, fast)
     - 
     - 
     - +0.100
     - 115 cells, from +0.044 ns
   * - ECO final
     - -0.533
     - -2.190
     - +0.241
     - 39 cells
   * - budget stage
     - +0.118
     - 0
     - +0.227
     - hold at fast: 159 engine ports short by up to 0.198 ns, 184 delay cells, one left 0.022 ns short (engine 2 ``eng_done``); setup: no engine input over its budget, seven nets on paths within 0.1 ns given a ``sg13g2_buf_8`` beside their driver; 0 markers

After routing, at fast on the extracted routes, the budget stage measured each engine's clk pin against its 194
partner registers: engine 0 +0.032 ns, engine 1 +0.011, engine 2 -0.089 and engine 3 0.000.

Sign-off of the top
-------------------

``signoff run signoff/demod.toml -j 12 --record`` (make's rule), 3,694 s::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed, 3683 s
  PASS  lvs          12 of 12 items passed, 1152 s
  figures: bench_segment_cycles=1024 bench_cycles=1.1179e+05 synth_cells=27845 die_area_um2=6.2094e+06
    core_area_um2=6.0961e+06 cell_area_um2=6.3353e+05 wire_length_um=3.7738e+06 power_mw=76.955 period_ns=8.68
    setup_slack_ns=0.11809 hold_slack_ns=0.088182 timed_endpoints=21638 exceptions=9 excepted_endpoints=3260
  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.118, +1.734 and +2.418 ns at slow, typ and fast; hold +0.227, +0.145 and +0.088 ns, the same in shift;
shift setup +17.251 ns at slow; port skew 0.279 ns; IR drop 0.227% (2.72 mV); 41,039 placed cells; wire length
3,773,826 um; 0 router violations.

A ``--release`` run on the same files, started beside it before the ``--record`` run had written this run's
figures, failed only its record check against demod-r22's figures::

  FAIL  record       15 of 17 items passed, 0 s
          fail excepted_endpoints: 3260, recorded as 3262 (within 0.02)
          fail wire_length_um: 3.7738e+06, recorded as 3.9449e+06 (within 7.89e+04)
  SIGNOFF FAIL demod (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

It was run again once runs/signoff.csv held this run's figures; its verdict follows under Release reading.

Release reading
---------------

``signoff run signoff/demod.toml --release -j 10 --out build/signoff_release/demod`` on the same files, after the
``--record`` run (1,085 s; its DRC leaves out the kit's extra rules, as the command does for a release of over
10,000 cells, and the ``--record`` run's DRC above ran them)::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults

With the engine's ``--release`` reading above, both levels pass the release bars on this build. Release 1.0 is
still not made: the own checks leave two targets open (the strict antenna reading of the top and the clk-pin
spread at slow), and the build took two invocations.

Hand-off
--------

``make -j8 handoff RUN=demod-r24`` in the run's checkout (215 s) wrote 35 files and the manifest to build/handoff/:
for ``demod`` and for ``hyp_engine`` the GDS, abstract LEF, netlist, Liberty and SPEF at slow, typ and fast,
stand-alone SDC per mode and corner and the pin order, the engine's budgets, the latency table and the SDC check.
The manifest names commit ``242fd885a4e0-dirty``: the checkout's one change from 242fd88 was runs/signoff.csv,
which the ``--record`` run writes. The stand-alone SDC times both final databases as the project's SDC does, at
every mode and corner::

  compare_sdc: pass demod func slow: setup 0.1181 ns, hold 0.2267 ns, 336 figures, largest difference 0.0 ps
  compare_sdc: pass demod shift fast: setup 18.6939 ns, hold 0.0882 ns, 336 figures, largest difference 0.0 ps
  compare_sdc: pass hyp_engine func fast: setup 3.2029 ns, hold 0.0361 ns, 670 figures, largest difference 0.0 ps
  compare_sdc: every timing agrees within 1.0 ps

doc/handoff/ holds the latency table and both pin orders from this hand-off; the top's pin order there had still
been the one from before the AXI pins moved to the north edge.

Strict antenna reading of the top's GDS (``scripts/antenna_strict.py``, 1,620 s)::

  antenna_strict: gate at (1025.36, 1452.325) um: cumulative metal ratio 232.3 (m1 2.8, m2 4.4, m3 225.0)
  antenna_strict: gate at (10.7, 399.455) um: cumulative metal ratio 202.3 (m1 3.9, m2 198.5)
  antenna_strict: gate at (325.98, 1529.59) um: cumulative metal ratio 200.4 (m1 0.7, m2 0.8, m3 124.7, m4 74.2)
  antenna_strict: gate at (2518.25, 817.2) um: cumulative metal ratio 200.4 (m1 1.0, m2 6.7, m3 188.7, m4 4.0)
  antenna_strict: gate at (1712.945, 1189.33) um: cumulative metal ratio 200.1 (m2 195.8, m3 0.6, m4 3.3)
  antenna_strict: 10 gates reported; 10 over the kit's ratio of 200, 2 over 220; 0 under other rules of the deck
  antenna_strict: FAIL

Each gate is reported twice (two gate shapes). A probe of the final database put them at: ``budget_delay22213``, a
delay cell that the budget stage put on engine 0's output ``cand_mag[12]`` (232.3); ``hold21807`` on the port net
``sample_q[1]`` (202.3); ``place17642``, a buffer's load (200.4); bank 7's ``write_data[11]`` flop, its D input
(200.4); and ``_38611_``, a standard cell's input (200.1). No SRAM input is among them, where demod-r22 had six. The
flow's prediction covers SRAM inputs and the input ports' nets, so four of the five were not predicted at all, and
the port net's gate was predicted under the limit of 150 at which a diode goes in. Open: the prediction must cover
the nets that a hardened block or a standard cell drives.

Own checks (``make signoff``'s own-check step on sign-off's final files, 370 s): the scan flush passes at both levels
(all eight top chains, 1,141 or 1,142 bits right after 1,044 or 1,045 shifts); flat timing passes at slow and
fast; the latency table passes (worst return setup +0.458 ns at slow, worst request hold +0.088 ns at fast); the
targets check failed two items::

  check_targets: FAIL pin order on the west, north half (115 pins, irq before s_axi_*)
  check_targets: pass engine 0 boundary skew at slow (-0.090 ns ...)
  check_targets: pass engine 1 boundary skew at slow (0.009 ns ...)
  check_targets: pass engine 2 boundary skew at slow (0.209 ns ...)
  check_targets: pass engine 3 boundary skew at slow (-0.032 ns ...)
  check_targets: FAIL insertion at the four clk pins at slow (spread 0.322 ns)
  check_targets: pass engine 0 .. 3 boundary skew at fast (-0.035, -0.008, 0.100, -0.006 ns)
  check_targets: pass insertion at the four clk pins at fast (spread 0.132 ns)

The pin-order item still read the AXI pins along the west edge, where the floorplan no longer puts them: the check
is corrected to the specification's edge table (the north edge's west part, west to east), and then passes on this
run's final database and fails on demod-r22's, whose AXI pins stand on the west edge. The clk-pin spread is a real
miss: the tree delays engine 1's clk pin by three buffers (3.325 ns at slow against 3.003 to 3.105 ns for the
others) to meet the partners that it clocks late, which the boundary skew then passes. Open.

Boundary skew before and after (item 3), partners minus engine at slow / fast: the tree stage's placement
estimates above; after routing, from flat timing on sign-off's files, engine 0 +0.090 / +0.035, engine 1
-0.009 / +0.008, engine 2 -0.209 / -0.100, engine 3 +0.032 / +0.006 ns (check_targets prints engine minus partners).

The post-route steps
--------------------

Which step did what in this run and in demod-r23's post-route chain (runs/demod-r23.rst):

- The repair stage's final session: the slow corner's repairs on the extracted routes and the SRAM clock balancing;
  setup from -1.527 to -0.666 ns here, from -1.519 to -0.079 ns in demod-r23.
- The second route (``route_fix``): no net with markers in either run, so it did nothing (2 s). It stays as the
  step that reroutes nets the repair stage leaves shorted (run demod-r20: 28 Metal5 shorts of one net).
- The ECO's route session: corridors for detoured nets on electrical misses and setup paths; here setup read
  0.045 ns worse after it, in demod-r23 0.035 ns better.
- The ECO's hold session, in shift mode at fast: 115 cells here and 168 in demod-r23, both from under the 0.10 ns
  margin; no earlier session times shift mode on the routed database.
- The ECO's final session: setup from -0.711 to -0.533 ns here, from -0.044 to +0.024 ns in demod-r23.
- The budget stage: its hold session found 159 engine ports short of their hold budget at fast here and 140 in
  demod-r23, after every other session; its setup session closed the last setup misses here (-0.533 to +0.118 ns)
  with a stronger buffer beside seven weak drivers of long routes, which the repair stage's and the ECO's repairs had
  left.

So no post-route step was idle in both runs but the two second routes. The budget stage's setup session did what
the repair stage's final session should have done: the repair stage's ``repair_timing`` sized and swapped pins on
the worst endpoints (the rotator's ``product[12]``, driven through a net of 0.51 pF from ``sin_value[0]`` and one of
0.21 pF from ``_39587_``, which carries 18 antenna diodes) and stopped at -0.725 ns, while a buffer beside the weak
driver closed it. That is listed as open.

demod-r19: demod-r18's database through the ECO, signed off
============================================================

What ran
--------

Demod-r18's repair-stage final database (commit 52eb069, on demod-r17's databases from synthesis to the repair
stage's hold sessions, commit 4fa2ac6), then with the code of commit 57fb05f (``flow/route_fix.tcl`` and
``flow/route_repair.tcl`` as commit 0a3d49b left them) the second route and the ECO's four sessions, by hand with
make's commands (``PART=eco_route``, ``eco_hold``, ``eco_final``, then ``route_fix`` again), on 6 threads for the
routes and 4 for the hold session, in a build folder of their own. The top was built on engine-f7's views;
GDS and sign-off used engine-f8's (below), whose abstract (LEF) is byte for byte engine-f7's and whose Liberty
views differ in the fourth decimal of pin capacitances and arcs (for example 0.0645 against 0.0647 pF), as
between the two engine layouts of runs/engine-f4.rst; engine-f7's DEF was not kept, so the two layouts were not
compared shape by shape.

Engine-f8 is the engine rebuilt from its floorplan at commit 57fb05f, whose ``flow/load.tcl`` had changed:
detailed route setup +1.883 ns at slow, hold +0.038 ns at fast, and ``signoff run signoff/engine.toml -j 4
--record`` gave SIGNOFF PASS (27 checks). Engine-f9, rebuilt from the tree stage at commit c7526d1 (for the
tree stage's new step), gave a DEF identical to engine-f8's, and its sign-off gave SIGNOFF PASS again.

Second route and ECO
--------------------

- Second route (``route_fix``, gap corridors): the 9 nets with markers after the final session (engine 3's
  ``lane_data[7]``, ``ret_data[94]``, ``pick_cell[39]``, ``pick_mag[119]`` and five nets of the repair's buffers)
  routed with 0 markers in 42 minutes on 8 threads (demod-r18's plain L: 23 markers); 3 nets over the antenna
  ratio, which the second route does not repair.
- ``eco_route``: setup -0.065 ns at slow before; 5 detoured tree nets (1,519 to 2,030 um of guides for 317 to
  501 um) given corridors through the gaps and routed again with one antenna round; 0 markers, no antenna
  violation left; 2,862 s, of which the router's guide-tile iterations ran one worker for most of the time.
- ``eco_hold`` (shift mode, slow and fast corners loaded, margin 0.08 ns): 250 cells new, moved or resized, 0 nets
  lost their wires; the flow's shift hold from +0.129 to +0.189 ns at slow and from +0.015 to +0.080 ns at fast;
  497 s.
- ``eco_final``: the register clock's two 16-load tree nets split (2 buffers each), no net over the slew or
  capacitance limit, setup repair by sizing and pin swaps; 22 cells new, moved or resized, 21 nets lost their
  wires, 8 new nets detoured for congestion given corridors; detailed route with two antenna rounds to 0 markers;
  setup +0.280 ns and hold +0.152 ns at slow in the flow's timing on the scaled extraction; 1,686 s.
- ``route_fix`` after the ECO: no net with markers.
- Design area 3,792,760 um2 (62%); global route overflow 599 (demod-r17's, unchanged).

Sign-off
--------

``signoff run signoff/demod.toml`` from a second checkout of commit c7526d1, whose build folder held this run's
databases and GDS and engine-f8's build and sign-off reports: the first run on 10 cores with ``signoff/pending``
of demod-r14 less its electrical and clock rows, the second on 7 cores with ``--record`` and the slack row removed
too. The GDS came from ``flow/gds.py`` with make's arguments, the engine's GDS being engine-f8's.

- First run: SIGNOFF FAIL, 29 checks passed; slack failed only because nothing failed under the pending row
  ``demod:slack`` any more (the check asks for the row's removal). DRC took 3,116 s.
- Second run: SIGNOFF PASS, 30 checks passed; not applicable: frozen, rebuilt, faults and record (a run with
  ``--record`` writes the figures that the record check compares with, in runs/signoff.csv). DRC took 3,607 s.

Figures of the first run (the second ran on the same database and files):

- Setup at slow +0.297 ns, at typ +1.601 ns, at fast +2.246 ns in the functional mode; shift setup +17.731 ns at
  slow.
- Hold in the functional mode +0.152 ns at slow, +0.052 ns at typ, +0.004 ns at fast; in shift +0.152, +0.052
  and +0.004 ns. The shift hold misses on the AXI inputs that sign-off found before the ECO (-0.160 ns at fast,
  70 endpoints) are gone.
- Electrical: no slew, capacitance or fanout miss at any corner (19 items); clocks: every item passes (13), clock
  slew 77 ps worst, port skew 0.314 ns in shift against 1.2 ns.
- Routing: 0 router violations; DRC 0; LVS passes (12 items); antennas pass.
- IR drop 2.53 mV (0.211%) at the top, power 72.0 mW (clock 24.8 mW, SRAMs and engines 23.1 mW).
- Wire length 3,810,207 um, 304,042 vias, 40,841 placed cells, utilization 62.2%, die 3152 x 1970 um.

Own checks
----------

On the final netlists and parasitics that sign-off's first run wrote (``scripts/scan_flush.py --final`` at both
levels, ``scripts/flat_timing.tcl`` with ``FINAL=1`` at slow and fast, ``scripts/latency_table.tcl``,
``scripts/check_targets.tcl`` with ``FINAL=1``, ``scripts/antenna_strict.py`` at both levels), in a build folder
that held this run's databases, the engine of engine-f8 and sign-off's reports:

- Scan flush: the engine's two chains pass (524 flops each, traced as reported, flushed); at the top all 8 chains
  trace from ``scan_in`` to ``scan_out`` (1,044 or 1,045 flops, 520 or 521 of the top's and 524 in an engine) and
  flush bit for bit at 40 ns, and every scan flop is on one chain, but the check fails: the stitch stage's chain
  report of demod-r17's build, which this database inherits, had been overwritten by a later build in the same
  folder, so the traced chains could not be compared with it (``chain report ... is missing``).
- Flat timing at slow: setup +0.337 ns, hold +0.152 ns; the engines' input budgets miss at engine 3 only
  (``cfg_`` 3.628 ns and ``eng_`` 3.547 ns against 3.5 ns; demod-r14: 3.838 ns at engine 3 and 3.579 ns at
  engine 2). At fast: setup +2.229 ns, hold +0.004 ns; budgets miss on early inputs at engine 1 (``ret_``
  -0.017 ns) and engine 2 (``corr_`` -0.126 ns) against 0, and on the hold side of engine 2's ``req_`` and
  ``cand_`` outputs (0.065 and 0.027 ns) and engine 3's ``cand_`` outputs (0.058 ns) against 0.
- Latency table: every one of the 32 engine-bank pairs meets setup and hold at both corners (worst return setup
  +0.337 ns at slow, engine 0 and bank 3; demod-r14: -0.025 ns at bank 2).
- Targets: every check passes, among them the channels (39.84 um), the pin orders and faces, the drop (0.211% +
  0.038%), the engines' boundary skew (worst 0.269 ns at slow against 0.300 ns) and the clk pins' spread (0.192 ns
  at slow, 0.075 ns at fast). The top's floorplan checks read the floorplan stage's area report, which the later
  build had also rewritten; it holds the synthesized cell area with scan flops (486,774 um2), from the same
  netlist (``build/demod/synth.v`` is byte for byte the same), and was copied back.
- Strict antenna reading: both levels pass (the top: 9 gates over the kit's ratio of 200, none over 220).

Left open
---------

- The top's scan flush against its chain report, for the reason above; a build's stitch stage writes the report
  again.
- The engines' port budgets in flat timing (above).
- The database is not one make invocation's: demod-r17's stages from synthesis, demod-r18's final session, and
  this run's sessions each ran with make's commands, by hand for the last two.

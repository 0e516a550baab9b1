Run demod-r29: the repair stage with locked cells during hold repair, on demod-r27's routed database
====================================================================================================

``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` at commit a6bcad9, started at 04:21 UTC in a clone whose build
folder was a copy of run demod-r27's (runs/demod-r27.rst). The stamps hash the stages' inputs, and a6bcad9 changes
only ``flow/route_repair.tcl`` and ``flow/budget_repair.tcl``, so the run went on from the repair stage: synthesis,
floorplan, placement, tree, global and detailed route are demod-r27's, and the engine is engine-f13. The engine's
strict antenna reading ran first: 0 gates reported, PASS (143 s).

Cause of the change
-------------------

Run demod-r28's final session of the repair stage (runs/demod-r28.rst) started its incremental detailed route from
19,443 violations and took 2 h 32 min for 30 iterations. Read in its logs and in probes on demod-r27's routed
database:

- ``repair_timing -hold`` in the first hold session legalized the whole block four times between its iterations (the
  placer's summary: 40,538 to 40,711 cells each time). Comparing the instances of the routed database with those of
  the hold session's database: 288 new cells and 1,109 cells moved that the repair had not touched (tie cells by up
  to 42 um); the session reported 1,394 cells new, moved or resized and 2,263 nets changed.
- The markers after the route's second iteration (a probe with ``-droute_end_iter 1`` on the final session's
  database before its route, 4,359 markers) lay in the crossbar channel: 1,357 of them in the 100 um square at x =
  900 to 1,000 um, y = 800 to 900 um, the channel at the mouth of the gap between banks 0/4 and 1/5 (x = 875.6 to
  965.8 um), 471 in the square west of it and 246 east of it. Metal2 and Metal3 shorts made 2,988 of them.
- Without the 50 corridors of the detoured new nets the same route gave 18,994, 4,485 and 3,890 violations in its
  first three iterations, against 19,443, 4,359 and 3,791 with them, so the corridors do not set that pace.

Commit a6bcad9 locks every placed cell for the hold repair of the repair stage's hold sessions (and the ECO's, which
share the code) and of the budget stage, and unlocks them before ``legalize_and_release``, so that only the new
cells move. The incremental global route inside the locked repair needs ``-allow_congestion``: without it the first
attempt stopped on the channel's overflow (GRT-0232).

Repair stage
------------

- Extraction 18 s; hold with both corners 128 s (350 s in demod-r28): 286 cells new, moved or resized and 570 nets
  changed (1,394 and 2,263), for the same hold slack (slow from -0.170 to +0.130 ns, fast from -0.265 to +0.050 ns);
  hold at the fast corner alone 31 s, with the same figures as demod-r28.
- Final session, from 04:22: the clock delay of the early port registers, the SRAM clock pins and
  ``buffer_slow_stages`` (21 nets) as in demod-r28; ``repair_design`` 175 buffers in 145 nets and 51 cells resized,
  ``repair_timing`` 109 cells sized up and 70 pin swaps; 345 cells new, moved or resized, 792 nets changed, 590 of
  them lost their wires; 5 new nets over a bank row, 3 buffer pairs at gaps; 112 new nets detoured for congestion
  got L corridors (50 in demod-r28).
- Incremental detailed route (12 threads), violations by iteration with demod-r28's in brackets: 13,364 in 5 min 27
  s (19,443 in 9 min 16 s), 2,327 (4,359), 1,914 (3,791), 1,001 (1,476), 826 (1,200), 601 (936), 597 (674), 491
  (422), 128 (295), 74 (295); the router's iterations 3 to 9 (it counts from 0) took 3 to 10 minutes each, most of
  it one worker alone. Iteration 10, the router's first "guides tiles" iteration, ran one worker alone for 1 h 45
  min 24 s (74 markers to 17); a backtrace of the running process showed it in the maze search of one net
  (``FlexDR::guideTilesFlow``, ``FlexDRWorker::routeNet``, ``FlexGridGraph::search``). The route reached 0 markers
  at its iteration 27, after 11,824 s in all, longer than demod-r28's 2 h 32 min: the lock made the first iterations
  shorter and that one worker made the whole longer.
- The first antenna round then found 18 nets over the router's antenna check and inserted 27 diodes; its route went
  813, 66, 42 and on to 0 markers in 6 iterations and 1,463 s, one stubborn-tiles iteration of 5 min 24 s among
  them. The flow's prediction then put 17 gates at or over 150 (the worst ``_23520_/B`` at 196.7), and that route
  began at 925, 62 and 49 violations; it was still running when this record was committed, which ends the run.

Not reached: the rest of the repair stage, the ECO, the budget stage, the GDS, sign-off of the top and the own
checks.

What sets the route's pace
--------------------------

Probes on the same databases, at 8 threads unless named:

- The whole block routed afresh from the final session's guides (all 37,276 wires destroyed first), on the locked
  final session's database before its route: 24,897, 9,113, 8,337, 1,498 and 763 violations in the first five
  iterations. The detailed-route stage's own route of demod-r27's placement, before the repair, gave 20,784, 6,663,
  6,284, 241, 12 and 0 at 12 threads. A fresh route is no faster here: the placement after the repair is harder to
  route than the one before it. The two hold sessions added 289 delay buffers, 132 of them in the channel between
  the bank rows.
- New cells moved out of the channel at the mouths of the three bank gaps (40 um either side of each gap) before
  each legalization, at 10 threads: 34 hold buffers and 26 cells of the final session moved; the route gave 13,450,
  2,267, 1,967, 898, 756, 645, 532, 472 and 395 violations in its first nine iterations, against the run's 13,364 to
  128, so keeping new cells out of the mouths did not help and was not kept.
- The router's "guides tiles" iterations build each worker from the whole guide rectangles of the nets that a marker
  names, merged where they intersect (``FlexDR::guideTilesFlow`` in the router's source). A net with a long guide in
  the channel, an L corridor or a global-route segment, so gives a worker of that whole length. With every guide of
  the final session's database cut into pieces of at most ten gcells (72 um; 353,245 guides became 383,601) the
  route gave the run's counts in its first ten iterations (13,364 to 74), took 8 min 33 s for the first guides-tiles
  iteration (74 to 47) and reached 0 markers at its iteration 16, after 5,501 s in all at 8 threads (the run: 11,824
  s at 12 threads).
- On that probe's routed database, the flow's antenna repair (``repair_routed_antennas``) with the guides cut the
  same way: the router's antenna check found 18 nets, 27 diodes went in, and the round's route went 536, 40, 28 and
  0 in 1 min 40 s (demod-r28's first antenna round: 1,117 violations and 25 iterations in 1 h 39 min); the flow's
  prediction then put 19 gates at or over 150 (the worst ``_23520_/B`` at 196.7), and that route began at 928 and
  went 85, 73, 26, 16, 16 and 0; the prediction then found no gate at or over 150, and the antenna repair ended with
  0 markers after 801 s in all, at 12 threads.

Commit 3956bd4 cuts the guides so before every detailed route of the repair stage's and the budget stage's sessions,
the antenna rounds' among them; the pieces cover what the guides covered, so the corridors are as before. Run
demod-r30 (``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` at commit 1837a07, from 07:54 UTC, on another copy
of demod-r27's build folder) is the first flow run with it: its repair stage gave the same hold sessions, the same
final session (351 cells, 112 corridors), cut 353,245 guides into 383,601, and its route gave 13,364, 2,327 and
1,914 violations in its first three iterations, the probe's figures; it was in its iteration 3 when this record was
committed, which ends it.

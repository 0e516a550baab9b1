Runs engine-f14 and demod-r32: the present RTL from an empty build folder, signed off at both levels
====================================================================================================

The build folder was empty. Three make invocations ran in it, each going on from the last stage that the previous
one had finished; the stamps hash each stage's inputs, so a stage is redone only when those change:

1. ``make -j3 THREADS=4 SIGNOFF_ARGS=--record build/demod/routed.odb build/signoff/engine.status
   build/engine/antenna_strict.status`` at commit 4826812, from 05:09 UTC to 08:40: the engine to sign-off and the
   top through detailed route.
2. ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` at commit 1e4d8e1, from 08:40: the repair stage and the
   ECO's first two sessions. The machine stopped at 11:44, as the ECO's final session began.
3. The same command at commit 1e4d8e1 in a new checkout on the same build folder, from 14:42 to 17:42: the ECO's
   final session, the budget stage, the last session, the GDS, ``signoff run`` of the top, the strict antenna
   reading and the project's own checks. Before it, ``make`` of every stamp of both levels rewrote none.

The inputs of every stage through the top's detailed route are the same at both commits. Commit 1e4d8e1 changes
only the last session (``flow/route_fix.tcl`` with ``PART=eco``), which reads slew and capacitance at slow on the
budget stage's extraction and repairs each net over a limit. The engine is run engine-f14, the top run demod-r32.

Engine-f14
----------

Its final.def is byte for byte engine-f13's and engine-f12's (MD5 919b99a1...). ``signoff run --record``: SIGNOFF
PASS with 27 checks (1,884 s); setup +2.205 ns at slow, +2.836 ns at typ, +3.197 ns at fast; hold +0.173, +0.091
and +0.038 ns; drop 0.038%; power 4.967 mW. The strict antenna reading of its GDS passes (0 gates reported).
``signoff run --release`` was not run on it; engine-f13, with the same final.def, passes it.

Top, through the budget stage
-----------------------------

- Through detailed route, demod-r27's figures: 758 of 6,104 tie cells moved onto their loads (the farthest 124.1
  um from its loads after legalization), the tree at -0.132 ns setup and +0.036 ns hold, global-route overflow 7 at
  -0.831 ns, the detailed route's antenna rounds 143 gates at or over 150 (the worst ``place18350/A`` at 469.1),
  then 5, then none, 0 markers, -2.576 ns and tns -11.708 ns after it.
- Repair stage, demod-r31's figures: hold +0.130 ns at slow and +0.050 ns at fast after the first hold session,
  +0.050 ns after the second; in the final session 21 nets given a ``sg13g2_buf_8``, 345 cells new, moved or
  resized, 792 nets changed (590 of them without wires), 112 detoured nets given L corridors, one antenna round (19
  gates, the worst ``_23520_/B`` at 196.7), 0 markers, setup -0.170 ns, hold +0.162 ns.
- ECO, demod-r31's figures: its first session gave 11 detoured nets corridors and routed them (0 markers, setup
  -0.174 ns); the hold session added 140 cells; the final session gave three nets a ``sg13g2_buf_8`` and 12 new
  detoured nets corridors, and its two antenna rounds put diodes at ``hold22733/A`` (171.1) and
  ``place18917/A`` (183.0), 0 markers, setup -0.283 ns, hold +0.203 ns.
- Budget stage: its hold session put 214 delay cells on 186 engine ports, none left short; its setup session one
  ``sg13g2_buf_8`` and one antenna round, 0 markers; setup +0.256 ns, hold +0.205 ns.

The last session
----------------

On the budget stage's extraction at slow, one net was over a limit:
``u_crossbar.g_bank[1].u_slice.readout_served``, the net that the ECO's second antenna round had given a diode
for ``place18917/A`` and routed again, with 2,362 um of guides for a span of 328 um. Its guides counted as a detour,
so it took a corridor through the nearest gap and was routed again; no net was buffered and none left. 0 markers.
Its total capacitance in the slow extraction (C x 1.12) fell from 0.4897 pF to 0.0780 pF. The session's own
extraction shows no pin over the slew or capacitance limit at slow, and setup +0.256 ns and hold +0.205 ns stood
as before. The session took 482 s and the GDS 12 s.

Sign-off of the top
-------------------

``signoff run signoff/demod.toml -j 12 --record``, 3,177 s: SIGNOFF PASS, 30 checks passed (not applicable:
frozen, rebuilt, faults, record). ``electrical`` passed all 19 items: the worst slew at slow is 0.416 ns at the odd
symbol buffer's ``B_MEN`` (at most 0.595) and the worst capacitance 46.86 fF at an SRAM output (at most 64). DRC
took 3,166 s. Figures:

- setup +0.256 ns at slow, +1.447 ns at typ, +2.130 ns at fast; hold +0.205, +0.135 and +0.082 ns, the same in
  shift; shift setup +17.365 ns;
- port skew at slow 0.387 ns on ``clk`` (at most 0.5), 0.158 ns on ``reg_clk`` (at most 0.521), 0.382 ns on
  ``scan_clk`` (at most 1.2); clock slew 73.2 ps at typ (at most 150);
- drop 0.294% on VDD and 0.25% on VSS; power 77.05 mW; wire length 3,698,960 um; 25,304 cells without buffers and
  ties, 27,913 synthesized.

runs/signoff.csv holds these figures and engine-f14's as ``--record`` wrote them.

Own checks
----------

On the sign-off files, 258 s: all passed but the listed miss. Flat timing at slow (setup +0.256 ns, hold +0.205
ns) and fast (setup +2.280 ns, hold +0.082 ns), every engine port within its budget; the latency table (worst return
setup +0.381 ns at slow, engine 0 bank 6; worst request hold +0.082 ns at fast); the eight chains of the top and both
of the engine flush bit for bit at 40 ns; the boundary skew of every engine at both corners (worst 0.276 ns, engine 2
at slow); the spread of the four engines' clk-pin insertion 0.095 ns at slow and 0.039 ns at fast; the added drop
0.294% + 0.038% = 0.332%. The strict antenna reading of the top's GDS: 0 gates reported, PASS (1,309 s). The
pin-order checks print the AXI4-Lite and ``irq`` pins on the north edge as the listed miss ``pin_edges``.

``make -j2 handoff RUN=demod-r32`` in a clean checkout of commit 1e4d8e1 wrote the 35 hand-off files with their
manifest; doc/handoff/ holds the latency table and both pin orders from it.

Wall time
---------

Detailed route 9,439 s (demod-r27: 3,975 s): for 78 minutes of it a run of the CI with three jobs shared the cores,
and the guides-tiles iterations of its route and of its antenna rounds ran one worker alone for long stretches (load
average 1.0). Global placement took 332 s and the tree 721 s (demod-r27: 118 and 270 s) beside the engine's
sign-off. The repair stage's final session took 9,255 s (demod-r31: 7,116 s), the ECO 1,518 + 81 + 5,949 s
(demod-r31: 5,511 s in all), the budget stage 62 + 842 s (demod-r31: 525 s).

Probe of the last session
-------------------------

Before the run, on engine-f14's routed database, a copy of ``flow/route_fix.tcl`` set a design capacitance limit of
0.06 pF before each reading and laid the L guides on Metal2 and Metal3 only (the engine routes on Metal2 to Metal4):
310 nets over the limit, 261 given a ``sg13g2_buf_8``, 49 left as they were (clock nets and the nets that the
engine's blocks drive), 9 new nets whose global route was a detour given corridors, one antenna round, 0 markers,
the final files written and extracted (setup at slow +2.255 ns, from +2.205), 308 nets still over 0.06 pF on the
new extraction, most of them the new buffers' nets: a buffer beside the driver mends slew, and leaves the wire's
capacitance on the buffer. The first copy, at 0.025 pF and with the top's Metal5 corridors, stopped in the detailed
router on a guide on Metal5 (DRT-0155), a layer that the engine does not route on; the top routes on Metal5. The copy
before that stopped on a port in the violators' report (STA-0100, no net of a port by ``get_nets -of_objects``);
commit 1e4d8e1 reads a port's net from the database and leaves it as it is.

Run demod-r31: the repair stage with locked hold repair and cut guides, through sign-off of the top
=====================================================================================================

``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` at commit cbc0b5d, started at 09:37 UTC in a clone whose build
folder was a copy of run demod-r30's. The stamps hash the stages' inputs, and the flow files of cbc0b5d are those of
demod-r30 (1837a07), so the run went on from the repair stage's final session: synthesis, floorplan, placement,
tree, global and detailed route are demod-r27's, the repair stage's extraction and hold sessions are demod-r30's,
and the engine is engine-f13. It is the first run in which the repair stage, the ECO and the budget stage finished
with both commit a6bcad9 (placed cells locked during hold repair) and commit 3956bd4 (guides cut at ten gcells).

Stages
------

- Repair stage, final session: 7,116 s in all. The same edits as demod-r29 (345 cells new, moved or resized, 792
  nets changed, 590 of them without wires; 21 nets given a ``sg13g2_buf_8``; 112 detoured nets given L corridors);
  its detailed route went 13,364, 2,327, 1,914, ..., 826, 601, 597, 491 violations and reached 0 markers in its
  iteration 16, after about 90 minutes at 12 threads (demod-r29: 11,824 s); the optimization iterations 3 to 9 took
  4 to 11 minutes each, as before, and the first guides-tiles iteration 10 min 51 s (demod-r29: 1 h 45 min), as the
  probe of run demod-r29 with the cut guides predicted. The router's antenna round and one prediction round
  (19 gates at or over 150, the worst ``_23520_/B`` at 196.7) left 0 gates at or over 150 and 0 markers. Setup at
  slow from -2.576 to -0.170 ns (tns -0.426 ns), hold +0.162 ns.
- ECO: routing of 11 detoured nets through the gaps 924 s (-0.174 ns); hold at fast 46 s; final session 4,541 s
  (3 nets over the slew or capacitance limit given a ``sg13g2_buf_8``, two antenna prediction rounds, 0 markers),
  setup -0.283 ns, hold +0.203 ns.
- Budget stage: hold 42 s (214 delay cells on 186 engine ports, none left short); setup 483 s (one
  ``sg13g2_buf_8``, one antenna round, 0 markers), setup +0.256 ns, hold +0.205 ns; no engine input misses its
  setup budget.
- GDS 11 s. The strict antenna reading of the top's GDS: 0 gates reported, PASS (963 s); demod-r24 had 5 over 200.

Sign-off of the top
-------------------

``signoff run signoff/demod.toml -j 12 --record``, 1,690 s: SIGNOFF FAIL, 29 checks passed, one failed:
``electrical``, 11 of 19 items. Every other check passed, DRC (1,684 s), LVS, equivalence, RTL, antennas,
routing, slack, corners, clocks, sdc and gate-level simulation among them. Figures: setup +0.256 ns and hold
+0.080 ns (the sign-off figures), power 77.052 mW, wire length 3,701,160 um, 27,913 synthesized cells.

The failed items, in both modes:

- capacitance at every corner: one pin, ``u_crossbar.g_bank[1].u_slice.readout_served$_DFF_PN0_/Q``, 566.7 fF at
  slow, 508.9 at typ and 451.3 at fast, against 300;
- slew at slow: the 8 pins of that net, the worst ``_44123_/B1`` and ``_43829_/A`` at 3.684 ns against 2.507.

Cause, read in the stages' extracted parasitics: the net's total capacitance was 0.0838 pF after detailed route,
0.0767 after the repair stage and after the ECO's first route, and 0.4777 pF after the ECO's final session. That
session's second antenna round put a diode (``antenna_gate_170``) on the net for ``place18917/A`` (predicted 183.0)
and routed the net again, and the new route is about six times as long. Nothing in the flow checks slew and
capacitance after an antenna round's route, so the budget stage and the GDS kept it.

Own checks
----------

On the sign-off files, 156 s after the sign-off runs: all passed. Flat timing at slow (setup +0.256 ns, hold +0.205
ns) and fast (setup +2.280 ns, hold +0.080 ns), every engine port within its budget; the latency table (worst return
setup +0.381 ns at slow, engine 0 bank 6); the eight chains of the top and both of the engine flush bit for bit at
40 ns; the boundary skew of every engine at both corners (worst 0.276 ns, engine 2 at slow); the spread of the four
engines' clk-pin insertion 0.095 ns at slow and 0.039 ns at fast (demod-r24: 0.322 ns at slow, a miss); the added
drop 0.294% + 0.038% = 0.332%. The pin-order check prints the AXI4-Lite and ``irq`` pins on the north edge as the
listed miss ``pin_edges``.

The engine's sign-off (engine-f13) was not run again: its stamps and files were unchanged.

Next
----

The one failing net needs a scripted ECO on the routed database (a buffer beside the flop, or the diode moved and the
net routed again), and the antenna rounds need a slew and capacitance reading of the nets they route again.

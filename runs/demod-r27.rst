Runs engine-f13 and demod-r27: the RTL fixes of FRAME_END and HEADER_PHASE laid out
===================================================================================

``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 200c3e9, with build/ a link to an
empty folder, started at 17:38. The engine is run engine-f13 and the assembled top run demod-r27. Against
demod-r24 the run has the RTL of commits 1f6ab0b and fdfa2d3 (every transfer of the last soft bit sets
FRAME_END; the back end takes the header angle before tracking), the tie cells moved onto their loads before
legalization (commit 8389098), the strict antenna prediction on every routed net and the tree's clk-pin rule
(commit 2e634e9), and demod-r24's floorplan, with the AXI pins on the north edge (runs/demod-r25.rst).

Engine
------

Engine-f13's final.def is byte for byte engine-f12's (MD5 919b99a1..., run demod-r25 at commit 2e634e9), so the
engine's layout repeats across the two builds. SIGNOFF PASS with 27 checks (761 s), and ``signoff run --release``
SIGNOFF PASS with 28. Setup +2.205 / +2.836 / +3.197 ns at slow / typ / fast, hold +0.173 / +0.091 / +0.038 ns,
the same in shift; drop 0.038%; power 4.97 mW; coverage 99.4% of lines and 98.8% of branches; mutants 29 of 30 and
14 of 20 in control. The strict antenna reading of its GDS passes (120 s).

Top, stage by stage
-------------------

Slow corner from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Wall time (s)
     - Notes
   * - global placement
     - -0.999
     - -1.053
     - 
     - 118
     - 
   * - detailed placement
     - -1.074
     - -1.167
     - -0.694 (ideal clocks)
     - 10
     - 758 of 6,104 tie cells moved onto their loads, the farthest 124.1 um from its loads after legalization
   * - clock tree
     - -0.132
     - -0.132
     - +0.036
     - 270
     - no buffer on any engine's clk pin: engine 1's partners +0.155 ns late at slow, the four clk pins 0.155 ns apart
   * - global route
     - -0.831
     - -1.569
     - -0.852
     - 191
     - overflow 7
   * - detailed route
     - -2.576
     - -11.708
     - -0.533
     - 3,975
     - 0 markers; the prediction on every net put 143 gates at or over 150 (the worst ``place18350/A`` at 469.1), then 5, then none
   * - repair stage: extraction, hold, hold at fast
     - -2.576
     - -11.708
     - +0.130 (fast +0.050)
     - 14, 267, 22
     - 
   * - repair stage, final session
     - -1.605 (repair's own estimate)
     - 
     - 
     - 
     - repair_design: 187 buffers in 145 nets and 51 cells resized for 86 slew and 78 capacitance misses; repair_timing: 110 cells sized up and 75 pin swaps, then stopped; 338 cells new, moved or resized, 788 nets changed, 48 new nets detoured for congestion given L corridors; the SRAM clock pins balanced, 4 gated ones each on its branch

After detailed routing the worst paths, read on the routed database with its slow extraction, were the readout
port's capture of bank 3 (``u_crossbar.g_bank[3].u_slice.read_capture[15]`` to ``ro_data[15]``, -2.62 ns), where a
``sg13g2_nand4_1`` at (1098, 900) um took 7.0 ns to drive the route to ``ro_data[15]``, and the back end's rotator
products (``u_back_end.u_rotator.product[19]``, -1.54 ns). That ``sg13g2_nand4_1`` is the last stage of the readout
lane's multiplexer (net ``u_crossbar.lane_data[143]``) in the channel below bank 1, and its load, the ``ro_data[15]``
flop, stands at (1096, 1187) um above bank 1, so the net runs round the bank row through a gap. The repair stage's setup repair sizes cells and swaps
pins but adds no buffer (``route_repair_setup_args``), so it stopped at -1.605 ns on the same readout path; the
budget stage's strong buffer beside slow stages is the step that reaches such a path (demod-r24: -0.533 to
+0.118 ns).

The final session's incremental detailed route started from 19,747 violations; it was at 1,065 after seven
iterations (20:00) at 99 after fifteen (20:54) and at 69 after eighteen (21:08), with two to seven minutes an iteration while CI ran beside it.
The 143 antenna diodes of the detailed-route stage and the 48 corridors may take room that demod-r24's repair did
not need; that was not measured.

Not reached when this record was committed: the rest of the repair stage, the ECO, the budget stage, the GDS,
sign-off of the top and the own checks. The build folder holds every finished stage's database, so ``make signoff``
at the same flow inputs goes on from the repair stage.

The repair stage's final session was stopped unfinished. Run demod-r28 went on from this run's routed database
with commit ab92135, which gives the weak drivers on these paths a strong buffer in the repair stage
(runs/demod-r28.rst).

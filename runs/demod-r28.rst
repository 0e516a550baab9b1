Run demod-r28: the repair stage with a strong buffer beside weak drivers, on demod-r27's routed database
=====================================================================================================

``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` at commit ab92135, started at 21:27 UTC in a clone whose build
folder was run demod-r27's (runs/demod-r27.rst), which had stopped in its repair stage's final session. The stamps
hash the stages' inputs, and ab92135 changes only ``flow/route_repair.tcl`` and ``flow/budget_repair.tcl``, so the
run went on from the repair stage: synthesis, floorplan, placement, tree, global and detailed route are demod-r27's,
and the engine is engine-f13. The engine's strict antenna reading, which demod-r27 had not reached, ran first:
0 gates reported, PASS (177 s).

Cause of the change
-------------------

On demod-r27's routed database with its slow extraction (a probe that reads the database and the SPEF as the
repair stage does), 15 endpoints missed setup at slow, in four groups, and each path had one stage whose weak
driver carried a long routed wire:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Slow stage
   * - ``ro_data[15]``, ``ro_data[4]`` from bank 3's ``read_capture``
     - -2.576, -2.252
     - ``sg13g2_nand4_1`` ``_44003_`` at (1099.7, 901.3) um, the readout lane multiplexer's last stage below bank 1,
       driving ``u_crossbar.lane_data[143]`` round the bank row to the ``ro_data[15]`` flop at (1098.2, 1189.0) um:
       0.524 pF, 9.26 ns of slew, 7.04 ns
   * - ``u_back_end.u_rotator.product[8..20]`` from ``term_last``
     - -1.290 to -0.016
     - ``sg13g2_nand2_1`` ``_40055_``: 0.291 pF, 1.98 ns
   * - ``ret_data[28]``, ``ret_data[102]``, ``ret_data[95]`` from the banks' ``served_s4``
     - -0.729 to -0.010
     - ``sg13g2_nand2_1`` ``_45239_``: 0.597 pF, 3.90 ns
   * - bank 6's ``read_addr[2]`` from bank 0's ``readout_addr[2]``
     - -0.270
     - ``sg13g2_buf_1`` ``place16414``: 0.908 pF, 3.29 ns

The repair stage's setup repair sizes cells and swaps pins but adds no buffer (``route_repair_setup_args``), and in
demod-r27 it stopped at -1.605 ns on ``ro_data[15]``. The budget stage's ``buffer_slow_stages`` puts a
``sg13g2_buf_8`` beside the driver of the slowest stage over 0.5 ns of slew on each path within the setup margin,
so that the buffer drives the routed net; it closed demod-r24's last misses after the ECO. Commit ab92135 moves the
procedure into the repair stage and runs it in the final session before ``repair_design``; the budget stage
sources it from there.

Repair stage
------------

- Extraction 19 s; hold with both corners 350 s (1,394 cells new, moved or resized, no wire lost; hold at slow from
  -0.170 to +0.130 ns, at fast from -0.265 to +0.050 ns); hold at the fast corner alone 27 s.
- Final session, from 21:34: 4 buffers delay the clock of the early port registers; the SRAM clock pins as in
  demod-r27; ``buffer_slow_stages`` gave 21 nets a ``sg13g2_buf_8`` beside their driver, among them
  ``u_crossbar.lane_data[143]`` and ``u_crossbar.lane_data[132]`` (``sg13g2_nand4_1``, 9.26 and 9.06 ns of slew),
  ``u_crossbar.g_engine[0].u_tap.lane_data[28]`` (``sg13g2_nand2_1``, 5.58 ns), ``net16413`` (``sg13g2_buf_1``,
  5.68 ns) and ``_21209_`` (``sg13g2_nand2_1``, 2.71 ns); ``repair_design`` then put 175 buffers in 145 nets and
  resized 51 cells, and ``repair_timing`` sized 109 cells up and swapped pins on 70, with its own reading at
  -1.456 ns on ``ro_data[15]`` (that reading still puts the routed wire on the driver's new short net until the
  next extraction, as the procedure's comment says, so it does not show the buffers' gain). 345 cells new, moved
  or resized, 792 nets changed, 561 of them lost their wires, and 50 new nets detoured for congestion got L
  corridors.
- The incremental detailed route started from 19,443 violations and ran its 30 iterations in 2 h 32 min, with
  3 markers left at the last; the first antenna round then found 22 nets and inserted 33 diodes, and that round's
  route began with one iteration of 30 minutes (1,117 violations), then 5 to 7 minutes an iteration.

That round's route ended at 3 markers after 25 iterations (by 01:49). The flow's own prediction then put 22 gates
at or over 150 (the worst ``place19261/A`` at 550.0); each got a diode, 19 nets lost their wires, and their route
started from 1,543 violations, then 179, 143 and 93; its fifth iteration took 37 minutes, most of them one worker
alone, and ended at 89. The route was in its sixth iteration at 02:45, when this state was committed and the run
stopped with it.

The run ended there, unfinished. Run demod-r29 (runs/demod-r29.rst) measured where this route's time went and
went on from demod-r27's routed database with the placed cells locked during hold repair.

Not reached when this record was committed: the extraction after the repair stage, so the routed timing with the
21 buffers is not measured yet; the ECO, the budget stage, the GDS, sign-off of the top and the own checks.

The repair stage's incremental route
------------------------------------

It is the longest step of the top after this change: demod-r24's whole repair stage took 1,260 to 1,380 s, and
this run's final session had run almost five hours at this commit, almost all in the detailed router,
whose iterations took 2 to 12 minutes each and whose first iteration of the antenna round ran one worker alone for
most of its 30 minutes. The cause was not measured. New and resized cells are legalized among routed wires, so
each one can short wires of nets that did not change; the 50 corridors confine their nets to three gcells.

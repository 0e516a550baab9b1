demod-r18: fewer SRAM clock moves after routing, and the second route through the gaps
=====================================================================================

What changed from demod-r17 (commits 52eb069 and 0a3d49b)
----------------------------------------------------------

- SRAM clock pins on the routed database (``balance_sram_clock_pins``, ``flow/load.tcl``; commit 52eb069). The
  repair stage's final session moved every pin for which another net's arrival came nearer its aim, for any gain:
  in demod-r17 all 21 SRAM clock pins, seven for under 0.04 ns. The procedure takes a least gain, 0.06 ns (a step
  buffer's delay) in the repair stage and 0 in the tree stage, whose behaviour is unchanged.
- The second route (``flow/route_fix.tcl``; commit 0a3d49b). It gave each net with markers a plain L on Metal2 and
  Metal3 from its driver's column, which crosses a bank row wherever the driver stands; it now gives the repair
  stage's corridors, three gcells wide on Metal2 to Metal5, through the nearest gap of a row that the net crosses.
- The ECO's first route (``PART=eco_route``, ``flow/route_repair.tcl``; commit 0a3d49b) stopped the session on any
  marker, though its input can carry markers that the second route left, so that make's rule ended before the
  ECO's hold and setup sessions. It now reports the count and writes its database; the second route after the ECO
  takes what is left, and sign-off counts what remains.

Run demod-r17, continued
------------------------

``make THREADS=4 engine-final demod-final`` at commit a0ba620 in demod-r17's build folder started the repair
stage again from its extraction (its final database had never been written). The extraction and both hold
sessions gave demod-r17's figures again (851 cells; hold +0.103 ns at slow and +0.051 ns at fast; 31 cells with
the fast corner alone), and the final session's detailed route repeated demod-r17's marker counts iteration by
iteration (25,709 after the first, 150 after the eighth, 94 after the ninth). It was stopped in its tenth
iteration, where one router worker ran alone, as in demod-r17, once demod-r18 was ahead.

Run demod-r18
-------------

Demod-r17's routed database and its repair stage's hold database (the hold sessions do not call the changed
procedure), then the final session of commit 52eb069 by hand with make's command, on 6 threads in place of 8
since demod-r17's session still shared the machine, in a second build folder on the engine of engine-f7. The
second route and the ECO followed with make's commands on 8 threads (4 for the ECO's hold session).

Final session of the repair stage:

- SRAM clocks: 9 of 21 pins moved, the write clocks (B_CLK) of banks 0 to 5 and 7 from 4.13 to 4.19 ns to 3.99 to
  4.03 ns at slow against the free registers' mean of 3.987 ns, and bank 5's read clock from 4.099 to 4.025 ns;
  12 stayed, each of which another net would have brought 0.002 to 0.039 ns nearer (the sample SRAM's A_CLK stays
  at 4.314 ns, 0.021 ns of gain at 274 um).
- repair_design found 195 slew, 96 capacitance and 30 fanout misses and put 301 buffers on 216 nets (108 cells
  resized); setup repair by sizing and pin swaps took the flow's estimate from -1.039 to +0.014 ns. 429 cells new,
  moved or resized, 478 nets lost their wires; 80 new nets over a bank row (52 gap pairs), 28 L guides and 146
  corridors (demod-r17: 81, 53, 28 and 145).
- Detailed route: 11 markers after its 30 iterations, in 58 minutes on 6 threads (demod-r17's with all 21 moves:
  20 markers after 17 iterations and about 80 minutes on 8 threads, never finished). The antenna round (36
  violations) then routed from 3,015 markers down to 18 in about 80 minutes, 58 of them in three iterations of 23,
  20 and 15 minutes in which one worker ran alone; the check then found no antenna violation.
- On the extracted routes at slow: setup -0.065 ns (1 endpoint), hold +0.130 ns; design area 3,791,221 um2
  (62%).
- The 18 markers were shorts on Metal5 in and above the south control strip, the 50 um between engines 2 and 3
  (y up to 491 um) and banks 4 to 7 (from y = 541 um): engine 3's ``lane_data[7]``, ``ret_data[94]``,
  ``pick_cell[39]``, ``pick_mag[119]`` and five nets of the repair's buffers, with each other and with the
  engines' VSS straps. The strip's horizontal tracks are what the repair's new nets there lack.

Second route (commit 52eb069's ``route_fix``, plain L guides): 9 nets, 23 markers, among them 18 Metal4 shorts of
``lane_data[7]`` with bank 5's VSS pins, where its L from the channel ran straight down over the bank (which
commit 0a3d49b mends).

Sign-off of that database, the repair stage's final one before the ECO (``signoff run signoff/demod.toml -j 6``
in a third build folder, without ``--record``, against ``signoff/pending`` of demod-r14):

- slack OPEN: setup -0.065 ns at slow at 1 of 9,402 endpoints (``bcast_valid[1]`` into engine 1's
  ``corr_valid``), met at typ and fast; hold passes in the functional mode and misses in shift on AXI inputs into
  the register file (``s_axi_araddr[15]`` to ``read_addr[15]``): -0.101 ns at slow (15 endpoints), -0.149 ns at
  typ (38), -0.160 ns at fast (70). These are what the ECO's hold session repairs (demod-r11 had them too).
- electrical OPEN: no pin over the slew or capacitance limit at any corner (demod-r14: 12 and 2 at slow); the
  register clock's two tree nets of 16 loads over the fanout limit of 8, which the ECO splits.
- clocks: every clock item passes; the check fails only because the pending row for demod-r14's clock slew
  miss now names nothing that fails.
- routing FAIL: 18 Metal4 and 5 Metal5 shorts, 3 of them between nets (``lane_data[7]`` with VSS on Via4 and with
  VDD on Metal5 over bank 5, ``net21751`` with ``net21424`` in the south control strip); LVS FAIL on the same
  shorts (2).
- DRC passes (the engines and SRAMs as black boxes, as before). record FAIL: the wire length (3.815e6 um) and the
  excepted endpoints (3,260) differ from the figures that runs/signoff.csv holds for demod-r14, a different
  layout, beyond their bounds.
- SIGNOFF FAIL: 24 passed; failed routing, LVS, clocks (the stale pending row) and record; open slack and
  electrical. Power 72.1 mW.
- Pass: design, size, structure, antenna, equiv, grid, crossings, placement, bench, parasitics, corners,
  exceptions, constrained, sdc, coverage, power, macros, IR drop, gatesim, rtl, mutants.

ECO: eco_route (commit 52eb069's, which stopped on markers) gave 5 detoured clock nets corridors through the gaps
and ended at 28 markers, and the session stopped without writing. The ECO went on by hand from the second route's
database: eco_hold (shift constraints, both corners) found hold at -0.156 ns at slow and -0.207 ns at fast and
left +0.190 and +0.080 ns with 409 cells new, moved or resized (demod-r15: 275). eco_final split the register
clock's two 16-load nets (2 buffers each), found no slew or capacitance miss for the buffers beside weak drivers,
changed 22 cells and gave 8 detoured new nets corridors; its detailed route started from 3,606 markers and
ended at 28 (the second route's 23 among them), its first antenna round (17 nets) left 56, and its second (1 net)
was at 186 markers when the session was stopped at the 50th iteration in all, so that the time left went to the
second route's test below. The ECO has no final database.

Second route with the gap corridors (commit 0a3d49b's ``route_fix``) on the repair stage's final database of
demod-r18 (before its first second route), 8 threads: the same 9 nets got corridors through the gaps; its
detailed route went from 748 markers after the first iteration to 165 and 97 after the next two, to 17 after a
fourth in which one worker ran alone for about 20 minutes, and ended with 0 markers (42 minutes in all; the plain
L guides of the run above: 23). The antenna check after it found 3 nets over the ratio, which this session does
not repair. That database was not timed or signed off.

Left open
---------

- The top's sign-off of a final database on the current flow: demod-r18's ECO did not end (its routes left more
  markers than they were given, starting from the plain L guides' 23), and the sign-off above is of the database
  before the ECO. The second route with the gap corridors routed clean but left 3 antenna violations, which the
  second route does not repair. The next build is from
  synthesis, since ``flow/load.tcl`` changed.
- The south control strip: the 50 um between engines 2 and 3 and banks 4 to 7 holds the registers that the
  engines and banks share, and the repair stage's buffers add long east-west nets there; its horizontal tracks
  ran out in demod-r18 (Metal5 shorts over the strip and engine 3's top, and with the engines' VSS straps).
  Keeping the repair's new nets out of the strip, or giving it more height at the floorplan, has not been tried.
- The detailed router's last iterations build one worker over the merged guides of each marker's nets and ran one
  worker alone for 15 to 23 minutes at a time (three times in the final session's antenna round); every such
  stall seen so far had markers in crowded regions (the bank gaps in demod-r17, the south control strip here).
- The sample SRAM's clock: 4.314 ns at slow against its capture registers' mean of 3.987 ns; no free tree net
  within 300 um arrives nearer.
- The pending row for the clock slew names nothing that fails on demod-r18's database; it stays for demod-r14's,
  the last final database signed off.

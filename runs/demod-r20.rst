demod-r20: a taller south strip, stray tree buffers brought back, and the second route round the symbol buffers
===============================================================================================================

What changed from demod-r18 (commits beba1dc, c7526d1, 40da125 and 140dfd3)
---------------------------------------------------------------------------

- Floorplan (``flow/demod/floorplan.tcl``; commit beba1dc). The south strip, between the south engines and banks
  4 to 7, takes 20 um more (70 um from 50 between the engines' top and the banks), from the 21.06 um that the bank
  stack had left below the keep-out. The outline stays 3152 x 1970 um; the bank stack now ends 1.06 um below the
  keep-out. Demod-r18's last markers had all been Metal5 shorts in and above that strip.
- Tree stage (``flow/cts.tcl``; commit c7526d1). On the new floorplan the tree builder put seven leaf buffers of
  registers at the top of the north strip (y = 1,440 to 1,460 um) on the die's north edge (y = 1,970 um), beyond
  the north engines, and the stage's legalization failed (DPL-0036, the first attempt of this run). A tree buffer
  outside the core now moves to the centre of its loads before the other tree steps: 9 buffers, 79 to 516 um.
- Make (``Makefile``; commits 40da125 and 140dfd3). The repair stage's sessions are one target each, with a copy of
  final.* under ``build/demod/repair/NAME/`` as each later session ends, and the second route has a stamp of its
  own.
- Second route (``flow/route_fix.tcl``; commit 140dfd3). Each SRAM's span counts as a row, so that a corridor
  goes round a symbol buffer through the gap between it and engine 3 (below).

Run
---

``make THREADS=4 engine-final demod-final`` at commit c7526d1 in the main build folder: the engine from its tree
stage (engine-f9, DEF identical to engine-f8's; its sign-off, SIGNOFF PASS), then the top from its floorplan,
with the repair stage on make's single rule of that commit (the split rule of 40da125 came later; the sessions'
copies were taken by hand at the same points, with the same files).

- Tree stage: free registers at 4.535 ns on average at slow; after the stage's repairs setup -2.490 ns at slow,
  +0.060 ns at fast, hold +0.019 ns at slow.
- Global route: overflow 199 (demod-r17: 599); no net across a bank row away from a gap; setup -2.043 ns at slow
  (TNS -22.270 ns).
- Detailed route: 0 markers after the antenna rounds, 3,786 s on 8 threads (demod-r17: 4,990 s); on the extracted
  routes setup -1.274 ns at slow (TNS -19.720 ns), design area 3,797,457 um2.
- Repair stage, hold sessions: hold -0.255 ns at slow and -0.172 ns at fast before, +0.129 ns at slow and
  +0.051 ns at fast after the fast corner's session.
- Repair stage, final session (3,658 s on 8 threads): 17 SRAM clock pins moved and 4 stayed; repair_design found
  116 slew, 63 capacitance and 18 fanout misses and put 189 buffers on 125 nets (80 cells resized); setup repair by
  sizing and pin swaps took the flow's estimate from -0.561 to -0.024 ns; 288 cells new, moved or resized, 389
  nets lost their wires; no new net over a bank row; 75 new nets detoured for congestion given corridors. The
  detailed route ended at 7 markers after 28 iterations (between 36 and 60 from its fifth to its
  twenty-seventh), and its three antenna rounds at 14, 21 and 28 markers, all
  Metal5 shorts of one net, ``net16766``, with VDD and VSS over the upper symbol buffer. On the extracted routes at slow: setup -0.229 ns (TNS -1.260 ns), hold -0.072 ns (a scan
  path into ``u_control.pick_cell[17]``'s SCD, which the ECO's shift-mode session times); area 3,805,634 um2.
- ``net16766`` runs from a buffer that the repair placed just above the upper symbol buffer (2,758, 533 um) to one
  that it placed in the symbol channel between the two symbol buffers (2,788, 287 um). The corridors go through
  the gaps of rows that several SRAMs share, and the symbol buffers each stand alone in their span, so the second
  route's corridor ran straight down over the SRAM: 12 markers, the same net (549 s).
- The second route of commit 140dfd3, on the final session's files in a separate build folder on 6 threads: the
  net went through the 65 um gap between engine 3 and the symbol buffers, 0 markers and no antenna violation, in
  4 minutes of routing.
- The ECO's first route (on commit c7526d1's second route, with its 12 markers): 4 detoured nets (3 tree nets and
  1 on a setup path) given corridors; 17 markers left; setup -0.232 ns, hold -0.078 ns at slow.

At commit 140dfd3
-----------------

``make THREADS=4 engine-final demod-final`` again in the same folder: the repair stage's stamp had changed, so
make ran it from its extraction on the same routed database. The hold sessions and the final session repeated
their figures (288 cells new, moved or resized, 389 nets without wires, 28 markers, setup -0.229 ns, TNS
-1.260 ns and hold -0.072 ns at slow, area 3,805,634 um2), and the second route of 140dfd3 routed ``net16766``
with 0 markers (392 s on 8 threads). Its files are kept in ``build/demod/repair/fix/``; the ECO's first route was
running when this record was written and was stopped with it.

Left open
---------

- The ECO and the sign-off. With the kept files, the next build of the top starts from the ECO's first route.
- The func-mode hold at slow after the final session (-0.072 ns on a scan path), which only the ECO's shift-mode
  session repairs.

demod-r15 and demod-r16: pins found by exact name, extraction as sign-off's, detoured nets routed again
=====================================================================================================

What changed from demod-r14 (commit 44de29c)
--------------------------------------------

Reading demod-r10's tree log and demod-r14's final database found three faults in the flow and one wrong claim in
the record of demod-r14:

- Pins by exact name (``flow/load.tcl``: ``iterm_pin``, ``iterm_pins``, ``inserted_driver``). ``get_pins`` on a
  list of database names with escaped bus brackets took them as patterns and matched nothing, with only a warning
  (STA-0363, RSZ-3015). In demod-r10's tree stage 33 buffer insertions got no loads: the gap and wire buffers
  meant for engines 0, 2 and 3's clk pins, the clock pins of SRAM banks 0 and 4, ``last_phase[0]``,
  ``bcast_valid[1]`` to ``[3]``, ``ret_data[73]``, ``store_data[25]`` and ``bcast_offset[21]``; the repeaters of
  long clock wires then stood in front of the driver instead of along the wire. The ECO's buffers beside weak
  drivers got no loads either (``lane_data[4]``, which the record of demod-r14 said a buf_8 had not helped, never
  got its buffer; ``net21345`` got 3 of its 8 loads), and the port-register balancing of the repair stage skipped
  every flop with a bus name. Pins are now looked up by their exact names in the timer, a missing one stops the
  session, and an insertion that makes no buffer stops it too.
- Extraction (``extract_routes``, ``read_corner_spefs``). The database kept the 2 ohm that the platform's
  ``setRC`` gives every cut, where the technology LEF gives 22 ohm for Cont, 20 for Via1 to Via4, 4 for TopVia1 and
  2.2 for TopVia2, which sign-off uses; sign-off also scales capacitance by 1.12 at slow and 0.88 at fast. The flow
  now takes the LEF's cut resistances and writes a SPEF for each corner with that scale
  (``extraction_c_scale`` in ``flow/config.tcl``). On demod-r11's final database the flow's timing then reads
  setup -0.061 ns at slow, as sign-off did (before: +0.029 ns).
- A first ECO session (``PART=eco_route``, ``flow/route_repair.tcl``). Every slew and capacitance miss of
  demod-r14 lay on a net across a bank row that the router had taken round the row's end or through a far gap
  (``ret_data[100]``'s D: 0.70 pF of wire for a 370 um span, its guides out to x = 158 um), and six tree nets were
  detoured the same way (bank 2's SRAM clock: 1,728 um of guides for 348 um; the correlator's branch to
  ``bcast_valid[3]``, behind the clock slew miss: 2,642 um for 915 um). A net counts as detoured where its guides
  run over twice its span and 200 um more. Each detoured clock net, each detoured net with a pin over the slew or
  capacitance limit and each detoured net on a path within ``route_eco_setup_margin`` of setup at slow gets an L
  guide, or a Z guide through the nearest gap where it crosses a bank row, and is routed again in detail; the
  session fails if the router leaves a marker.

Run demod-r15
-------------

The ECO of commit 44de29c on demod-r11's final database, by hand with make's commands and thread counts (the
database was first extracted again by the new ``extract_routes``), on the engine of engine-f3:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Session (the flow's own timing, sign-off's extraction)
     - demod-r15
   * - eco_route
     - 16 detoured nets given corridors (6 clock, 7 electrical, 3 setup); 0 routing markers (14 minutes); setup at
       slow -0.061 ns before, -0.043 ns after
   * - eco_hold, shift mode, slow and fast
     - 275 cells new, moved or resized; hold at fast -0.031 ns before, +0.080 ns after
   * - eco_final, func mode, slow
     - 2 clock nets split; no net left over the slew or capacitance limit, so no buffer beside a weak driver; 26
       detoured new nets given corridors; 0 routing markers; setup +0.003 ns, hold +0.213 ns at slow, no slew or
       capacitance violator
   * - Second route; GDS
     - no net with markers; GDS streamed by KLayout (343 cells)

The sign-off run of demod-r15 was under way when the machine that held its build was replaced, and its database
went with it; demod-r15 has no sign-off figure. Its flow figures above are the only record of it.

Runs engine-f6 and demod-r16: both levels from synthesis
--------------------------------------------------------

Demod-r10 to demod-r15 were run stage by stage by hand from demod-r8's scan-stitched database. Engine-f6 and
demod-r16 are both levels built end to end by ``make THREADS=4 engine-final demod-final`` on a new machine with an
empty build folder, from the checkout of commit 44de29c.

- Engine-f6 gave the layout of engine-f4's first rebuild (the engine's detailed route gives one of two layouts
  from the same inputs, see engine-f4). ``signoff run signoff/engine.toml -j 4 --record``: SIGNOFF PASS, 27 passed,
  setup +1.8827 ns and hold +0.038615 ns, the figures of engine-f4.
- Demod-r16 on engine-f6's views: detailed placement +0.029 ns at slow; the tree stage put 50 gap buffers on 49
  tree nets and 155 repeaters on 128 tree wires, with no insertion left without loads. Its repair left setup at
  -0.694 ns at slow (TNS -1.99 ns): bank 3's SRAM read into ``read_capture[1]``. The bank SRAMs' A_CLK arrived at
  4.17 to 4.33 ns at slow against 3.75 ns for the free registers on average, and the capture register of that path
  at 3.23 ns. The SRAMs hang on the tree builder's macro tree behind the delay chain that balances the engines'
  internal flops (22 delay buffers on that path), and the SRAM clock balancing looked for an earlier driver only up
  the SRAM's own branch, whose buffers all stood far from the SRAM; at slow the SRAM's clock-to-output is 7.02 ns
  and the capture register's setup 0.49 ns, so 0.6 ns of clock lateness is more than the path has. Global route:
  overflow 229, setup -4.971 ns at slow. The run was stopped in its detailed route.

A probe on demod-r16's tree database (after its repair) with the SRAM clock balancing of commit 4fa2ac6 (``flow/load.tcl``): each
SRAM clock pin aims at the mean arrival of the registers that capture its read data, never later than the free
registers' mean, and may take any net of the free tree within 300 um on its side of the rows that has fewer than 8
loads. The bank SRAMs' A_CLK moved to 3.54 to 3.67 ns, 98 buffers of the macro tree's delay chains were left
driving nothing and went, and setup at slow went from -0.694 to -0.138 ns (``be_busy``, before any repair); hold at
slow stayed met (+0.051 ns). A first version without the cap took the store SRAMs' A_CLK later, to their capture
registers at 4.36 ns, and their A_ADDR inputs then missed hold at slow by 0.37 ns; the cap keeps every SRAM clock
at or before the free registers' mean.

Runs engine-f7 and demod-r17: both levels from synthesis with the new SRAM clock balancing
---------------------------------------------------------------------------------------

``make THREADS=4 engine-final demod-final`` from the checkout of commit 4fa2ac6 (the same build
folder; every stage of both levels from the floorplan ran again, since ``flow/load.tcl`` changed).

- Engine-f7 gave engine-f3's layout again (detailed route setup +2.009 ns at slow in the flow's timing, area
  220,466 um2; its netlist differs from engine-f6's in the antenna diodes and the fill around them).
  ``signoff run signoff/engine.toml -j 4 --record``: SIGNOFF PASS, 27 passed, setup +2.0092 ns and hold
  +0.038536 ns, engine-f3's figures.
- Demod-r17's tree stage: 38 gap buffers on 38 tree nets, 158 repeaters on 138 tree wires, 3 repeaters on far
  clock nets; free registers at 4.037 ns on average at slow; the bank SRAMs' A_CLK moved from 4.24 to 4.43 ns to
  3.87 to 3.94 ns, against their capture registers' 3.87 to 3.92 ns, and 94 buffers of the macro tree went (7 step buffers added). Setup
  at slow before the repair -1.262 ns (TNS -9.6 ns), after it 0.000 ns; hold +0.068 ns at slow and +0.033 ns at
  fast (reg_clk left to the repair after routing, as before).
- Global route: overflow 599, 3 nets across a bank row given gap pairs, setup -0.940 ns at slow (demod-r16:
  -4.971 ns).
- Detailed route (8 threads): 20,205 markers after iteration 0, none after iteration 10 (about 28 minutes); antenna
  repair round 1 found 426 violations and its route ended with no marker; round 2 found 12, and its route reached
  84 markers in its third iteration, where one router worker then searched one region alone for about 45 minutes
  (a backtrace of that thread showed ``drt::FlexGridGraph::search``, the maze search) before the route went on.
  The stage took 86 minutes (demod-r10's: 31) and ended with 0 markers, setup -2.194 ns at slow (TNS -45.7 ns;
  ``be_abort`` into the back end's sequencer through ``place15222``, a buf_1 driving 0.68 pF at 4.3 ns of slew)
  and hold -1.118 ns.
- Repair stage, hold sessions: 851 cells new, moved or resized with both corners, hold +0.103 ns at slow and
  +0.051 ns at fast (demod-r10: 157 cells); 31 more with the fast corner alone.
- Repair stage, final session: the SRAM clock balancing, run again on the extracted routes, moved all 21 SRAM
  clock pins once more, seven of them for less than 0.04 ns (bank 7's A_CLK from 3.981 to 3.990 ns against 3.987), and hung four of them (banks 3 and 7) on one leaf
  net of the register tree up to 232 um away, and four more (banks 1 and 5) on another; repair_design found 195
  slew, 96 capacitance and 30 fanout misses and put 301 buffers on 216 nets; 81 new nets over a bank row (53 gap
  pairs, 28 L guides) and 145 detoured new nets given L corridors (demod-r11: 61). Its detailed route had reached
  91 markers at its tenth iteration, about 60 minutes in (25,709 markers after the first), when this record was
  written; demod-r17 has no final database, GDS or sign-off run yet.

Left open
---------

- The top's sign-off on the current flow: demod-r15 lost its build before its sign-off run ended, and demod-r17
  had not left the repair stage's final session. The top's last sign-off figures stay demod-r14's (commit 698e786).
- The repair stage's SRAM clock balancing moves pins on routed clock nets for gains far below a buffer's delay
  (demod-r17: all 21 pins, four on one net); it should move a pin only for a gain of a step or more, or be left
  to the tree stage. That, the 145 corridors and the 490 nets that lost their wires are what the final session's
  slow detailed route has to carry; which of them holds it back has not been read.
- The antenna rounds of the detailed-route stage: a round's route can stall on one region for most of an hour
  (demod-r17's second round); what the region holds has not been read.
- The sample SRAM's A_CLK: no free tree net within 300 um arrives nearer its aim of 4.037 ns than 4.162 ns
  (demod-r17's tree; 4.290 ns against 3.987 after the repair stage's balancing), against 4.458 ns before.

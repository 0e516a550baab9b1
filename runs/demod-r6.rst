demod-r6: estimates scaled to extraction, the engine input budgets constrained, and the tree and routes repaired
==================================================================================================================

Run demod-r5 left the top at -3.238 ns of setup and -2.931 ns of recovery at slow, with 251 slew pins, a clock
slew miss at typ and nine antenna nets. This run found that the placement estimates gave long nets a third too
little wire, changed the flow at the tree, global route and the repair after routing (commit 005a30c), and took
the top through make from synthesis to GDS in a clean clone whose files equal that commit, on the engine views of
run engine-f3. One net that the repair stage left shorted was routed again by flow/route_fix.tcl (commit 2bd3657),
run by hand before make ran it; the GDS and sign-off are on that result.

Probes on the databases of run demod-r5
---------------------------------------

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed top of demod-r5, a sample of 788 nets (the 401 with the largest pin spread and every 97th of the
rest) was read three ways: the placement estimate with the platform's wire figures, the global-route estimate on
the same figures, and extraction of the routed database.

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Pin spread (um)
     - Nets
     - Extracted over placement estimate, median (summed)
     - Extracted over global-route estimate, median (summed)
   * - over 1,000
     - 381
     - 1.36 (1.51)
     - 1.51 (1.38)
   * - 500 to 1,000
     - 35
     - 1.33 (1.38)
     - 1.66 (1.52)
   * - 200 to 500
     - 19
     - 1.25 (1.42)
     - 1.34 (1.45)
   * - 50 to 200
     - 62
     - 1.14 (1.15)
     - 0.95 (0.98)
   * - under 50
     - 291
     - 1.07 (1.08)
     - 0.61 (0.67)

Extraction gives the long nets, which set the slews and the long hops, 0.27 fF per um of pin spread against
0.173 fF per um of estimated wire. The placement estimates of the top now take 1.4 times the platform's signal wire
capacitance and 1.25 times its resistance (``placement_wire_scale``). The global-route estimate was left as the
platform gives it: scaled by 1.4 on every layer it made the placed top read -3.65 ns at global route, since it
already counts the short nets' wire 1.6 times too high.

Other probes
~~~~~~~~~~~~

- Timing repair at global route, on the placed top of demod-r5 with one corner loaded: the global route itself
  gave an overflow of 381 and -3.882 ns at slow, and ``repair_design`` then ran 24 minutes without finishing its
  first iteration. It stopped there; repair at global route stays off at the top.
- ``clock_tree_synthesis -obstruction_aware`` on the same placed database gave a byte-identical tree.
- Repair at the tree with the scaled estimates: setup repair left 50 rebuffer cells, 39 of them in chains of up to
  19 in a row on a side path of the sample counter. At the slow corner alone, removing the chained ones took the
  slack from -0.379 to -0.269 ns, and setup repair without buffering to -0.154 ns. The tree stage now does both
  (``remove_rebuffer_chains``).
- Repeaters on far clock nets: putting one on every tree net whose loads lie over 200 um from the driver put 162
  buffers on the tree, up to four in a row, and the sample counter's flops then took their clock 0.64 ns ahead of
  the registers' mean. With the slew bound of 0.3 ns at slow as well, the tree of demod-r5 gets 41 buffers on 22
  nets, the two nets behind its slew and port skew misses among them.
- Port registers clocked early: on the hold-repaired database of demod-r5, one port register stood 0.59 ns ahead
  of the mean, and six buf_4 on its clock pin brought it to 0.005 ns of the mean.
- The engine rebuilt with this run's flow through make gives a final database, DEF, netlist and timing and
  abstract views byte-identical to those of run engine-f3, so the engine's sign-off stands for this flow.

(The port register of the last probe was in fact the register clock gate, whose enable comes from the
``reg_phase`` port; see Known weaknesses.)

The run
-------

Stage figures at slow (the flow's own reports; the tree, global route and detailed route have both corners
loaded, which reads slow setup on port and ``reg_clk`` paths more pessimistic than sign-off's one corner at a time):

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Stage
     - demod-r6
     - demod-r5
     - Time (s)
   * - Detailed placement, setup
     - -0.477 ns
     - -
     - 12
   * - Tree and its repair, setup (TNS)
     - -0.580 ns (-11.7 ns); 53 repeaters on 27 nets, 143 chained rebuffer cells removed
     - -0.017 ns
     - 332
   * - Global route: overflow, setup (TNS)
     - 655; -1.035 ns (-9.9 ns); 8 nets across a bank row taken through gaps
     - 368; -2.565 ns (-131.4 ns)
     - 246
   * - Detailed route: markers, setup (TNS)
     - 8 on one net after two antenna rounds; -1.681 ns (-10.0 ns)
     - 0; -2.191 ns at sign-off
     - 2,663 on 8 threads
   * - Repair after routing
     - 161 slew, 57 capacitance and 20 fanout misses: 97 cells resized and 53 buffers; 24 resized and 15 pins
       swapped for setup; 18 markers on the same net, 0 antenna nets
     - 17,783 to 1 marker, 9 antenna nets
     - 16, 70 and 1,302
   * - Second route of the shorted net
     - 0 markers in five iterations
     - -
     - about 150

At global route the overflow rose from 368 to 655, mostly in the channel, from the buffers that the scaled
estimates and margins added (cell area 646,043 um2 at sign-off against 616,406). The router then laid eight nets
between the control strips and the channel straight across a bank row, where the SRAMs leave no vertical track, and
the detailed router shorted four of them to the SRAMs' Metal4 supply pins (17 markers). Metal2 and Metal4
obstructions over the SRAMs alone did not change the global route (overflow 655 again) and left the detailed router
with 23 markers. A buffer pair at the nearest gap took seven of the eight nets through it in a first version and all
eight in the committed one. One of the new nets, from a gap buffer along the channel, was then routed through the
obstruction near a bank's edge; the repair stage's incremental global route did the same again, and the second
route on guides along the channel fixed it.

Sign-off
--------

``signoff run signoff/demod.toml -j 12 --record`` on the final files, with the engine of run engine-f3::

  FAIL  antenna      1 of 2 items passed      (0 nets break a rule; the pending row for antennas is now empty)
  OPEN  electrical   7 of 19 items passed
  OPEN  slack        30 of 39 items passed
  OPEN  clocks       9 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed, 1677 s
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL demod (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical

The only failed item is the pending row ``demod:antenna``, under which nothing fails any more; the row was removed
after the run, which leaves the run open on slack, clocks and electrical.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check at slow unless named
     - demod-r6
     - demod-r5
     - Note
   * - Setup WNS (TNS, endpoints)
     - -1.630 ns (-20.3, 94)
     - -3.238 ns (-126.7, 184)
     - worst: core reset to engine 3's ``rst_n``, the new 3.5 ns budget
   * - Setup at typ and fast
     - -0.063 ns, +0.892 ns
     - +1.342 ns, +2.151 ns
     -
   * - Recovery (endpoints)
     - -0.126 ns (6)
     - -2.931 ns (142)
     -
   * - Hold in func at slow, typ, fast
     - -0.163, -0.214, -0.162 ns
     - +0.112, +0.080, -0.005 ns
     - clk to ``reg_clk`` paths; at fast also -0.076 ns at an input of engine 1
   * - Hold in shift at slow (endpoints)
     - -2.375 ns (116)
     - passed
     - AXI inputs to ``reg_clk`` registers
   * - Slew and capacitance pins
     - 91 and 14
     - 251 and 124
     -
   * - Clock slew at typ
     - 254.6 ps on 5 pins
     - 527.9 ps on 12 pins
     - a scan lockup latch
   * - Port skew
     - func passes (at most 0.481 ns); shift 2.359 ns
     - func 0.657 ns; shift passes
     - ``reg_clk`` registers in shift
   * - Antenna nets
     - 0
     - 9
     -
   * - IR drop VDD, VSS
     - 0.301%, 0.213%
     - 0.246%, 0.262%
     -
   * - Power
     - 74.7 mW
     - 72.7 mW
     -

Shift setup has at least +16.751 ns. Routing, DRC and LVS pass; mutants 27 of 30 and 17 of 20 in control;
coverage 99.7% of lines and 99.1% of branches. The figures went to runs/signoff.csv.

The new hold misses, the shift port skew and most of the new late ``reg_clk`` arrival (6.68 ns against clk's 4.29
ns at slow) come from one step of the repair after routing: the port-register balancing took the register clock
gate for a port register 0.89 ns early and put seven buf_4 before it, and the gate itself drives its branch at a
1.87 ns slew. Commit 0a957b2 limits the balancing to flops; it has not been run yet.

Own checks on signoff's final files
-----------------------------------

- Scan flush: the engine's two chains and the top's eight trace as stitched and flush at 40 ns. Passes.
- Targets: keep-out, pins, channels, the added drop (0.301% + 0.038%), the engines' boundary skew (at most 0.248
  ns at slow) and the insertion spread at the four engine clock pins (0.258 ns at slow, 0.098 ns at fast) pass.
- Flat timing: setup -1.101 ns at slow (TNS -18.6 ns), hold -0.163 ns at slow and -0.162 ns at fast. The
  engines' input budgets at slow now pass for ``corr_``, ``ret_`` and ``eng_`` inputs at every engine and for
  ``cfg_`` and ``rst_n`` at engines 0 to 2 (demod-r5: ``cfg_`` up to 7.228 ns and ``rst_n`` up to 7.156 ns); engine
  3's ``cfg_`` inputs arrive at 4.621 ns and its ``rst_n`` at 4.556 ns, and engine 2's ``cfg_`` at 3.503 ns,
  against 3.5 ns. At fast, ``cfg_`` and ``corr_`` inputs of engine 0 arrive up to 0.122 ns before the budget's 0.
  Fails.
- Latency table (doc/handoff/latency_table.rst): request setup at least +1.036 ns and request hold at least
  +0.020 ns pass for all 32 pairs, but the return setup at slow misses for 20 pairs, by up to 0.243 ns at the
  SRAM read into the S4 capture (M3-S4), and the return hold at fast for the 8 pairs of engine 0, by 0.061 ns at
  P5-E6. Fails (demod-r5: every pair passed).

What is next
------------

- Run the repair after routing again with the port-register balancing limited to flops (commit 0a957b2), which
  should take back the ``reg_clk`` hold misses in both modes and the shift port skew.
- The register clock gate drives its branch through a long wire at a 1.87 ns slew since the tree's repeaters
  moved its load; its output needs a buffer beside it.
- The SRAM read capture: the return setup at M3-S4 fell from +0.227 to -0.243 ns, with the tree's repeaters and the
  scaled estimates both new; the clock arrivals at the S4 flops against their SRAMs' need reading.
- The engine 3 ``cfg_`` and ``rst_n`` nets and the core reset's recovery: the bound now constrains them, and sizing
  alone after routing did not reach it.
- The 91 slew pins after routing: repair_design after routing ran with strong buffers only, on nets whose new
  pieces it still times without wires.

Known weaknesses
----------------

- The port-register balancing of this run delayed the register clock gate, as above; the fix is committed but
  not run.
- Repair after routing still times its new nets without parasitics; it now adds only strong buffers and sizes for
  setup, so the figures above are after one pass of it.
- Hold repair at the tree still runs with both corners loaded.
- Global route overflow rose to 655, and nets that cross a bank row are now moved through a gap after the global
  route rather than kept out by it.
- The flow's own extraction in the repair stage reads -1.329 ns at slow where sign-off gives -1.630 ns.
- The run's final SPEF is the repair stage's extraction: the second route of one net ran before the script
  extracted its own.

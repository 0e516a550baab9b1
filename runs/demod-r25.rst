Runs demod-r25 and demod-r26: the AXI pins on the west edge
============================================================

The floorplan requirement puts the AXI4-Lite and ``irq`` pins on the west edge, where runs demod-r23 and demod-r24
had moved them to the north edge. Both runs below were started as ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record``
in a fresh clone with an empty build folder, and both were stopped in detailed routing once their global route was
read. Neither reached sign-off, and the floorplan went back to the north edge (commit 200c3e9), listed in
``signoff/pending`` as ``pin_edges``.

Cause
-----

The sample SRAM stands in front of the west edge's north half from y = 1171.80 um up and blocks every layer below
TopMetal1. On the west edge the 115 pins therefore fit only below it, from the clock group to the SRAM's halo
(y = 1015.56 to 1156.26 um). There their wires and the register logic, which the placer pulled into the west column
beside bank 0 (40% of that area in cells on demod-r25's placement), fill the passage between the SRAM and bank 0,
which the wires between the control strip and the west column also need. With a 40 um lane west of the SRAM the
global router sent such wires west across the SRAM and down the lane; one of them (``net16498``, from
(843, 1413) to (851, 525) um, beside the first bank gap) ran west along y = 1500 um over the SRAM, down the lane and
the west column and back east. Without the lane the overflow moved into the passage itself.

The long detours also stretched the back end's control: the worst paths ran from ``be_abort`` and ``be_start``
in the control strip into the back end's sequencer, whose cells the placer had spread from x = 640 to 1720 um along
the south strip and the channel, with single nets of 0.5 to 0.76 pF between them.

Figures at global route
-----------------------

Slow corner, from the global-route stage's report, before any repair after routing. Each line came from the same
flow settings; the probes started from the run's synthesized netlist and engine views in a copy of its build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Floorplan
     - Overflow
     - Setup (ns)
     - TNS (ns)
     - Where
   * - demod-r25 (commit 2e634e9): pins below the SRAM, 40 um lane
     - 358
     - -3.891
     - -65.614
     - about 250 over the SRAM (x < 120 um, y = 1200 to 1800 um)
   * - probe of demod-r25 without the lane
     - 52
     - -2.591
     - -36.459
     - 12 at the passage and over the SRAM, the rest in the channel and the south strip
   * - demod-r26 (commit fdfa2d3): pins below the SRAM, no lane
     - 247
     - -3.633
     - -66.069
     - 78 at the passage (x < 200 um, y = 1000 to 1400 um), the rest in the channel and gaps
   * - probe of demod-r26 with no cells in the west column beside bank 0, below the SRAM
     - 621
     - -2.444
     - -34.675
     - 119 at the passage and over the SRAM, about 250 in the channel and the south strip
   * - probe of demod-r26 with demod-r24's floorplan: pins on the north edge, 40 um lane
     - 7
     - -0.831
     - -1.569
     - 
   * - demod-r24, for comparison
     - 0
     - -1.594
     - -17.083
     - 

Demod-r26 differs from demod-r25 in its netlist as well (the sequencer's header command, commit fdfa2d3), so its
placement differs; its worst paths were again the back end's sequencer. The third attempt kept every cell out of
the west column between the channel and the SRAM, so that the passage would carry wires alone and the register
logic would stand east of the SRAM; the placer then crowded the channel and the south strip instead. The probes of
demod-r26 ran on its netlist. Three different arrangements on the west edge missed, so the pins stand on the north
edge, as in demod-r24, and the departure is listed.

Checks of the pin edges
-----------------------

``check_floorplan`` (CI) and ``check_targets`` hold the AXI pins to the west edge's north half again (commit
1f6ab0b). On the placed database of demod-r24's floorplan (commit 49c27a7, built for this purpose) both fail::

  check_floorplan: FAIL 165 pins on their edges (irq, s_axi_araddr[0], s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[12])
  check_targets: FAIL pin order on the west, north half (115 pins, 114 of s_axi_* off the west edge; 1 of irq off the west edge; irq before s_axi_*)

On demod-r25's floorplan CI's check passed (``pass 165 pins on their edges``, clean clone of 2e634e9). With the
departure listed in ``signoff/pending``, both checks print it as ``MISS`` and go on (commit 200c3e9)::

  check_floorplan: MISS 165 pins on their edges (115 off: irq, s_axi_araddr[0], s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[12]; listed in signoff/pending as pin_edges)

Other results of these runs
---------------------------

- Engine, run engine-f12 (the engine of demod-r25, commit 2e634e9): SIGNOFF PASS with 27 checks in 856 s.
- The tree stage's new rule (commit 2e634e9) gave engine 1 no buffer in demod-r25, where the old rule had given it
  one on the same placement (its partners from +0.149 to -0.006 ns at slow): with the buffer the worst of its
  offsets and the four clk pins' spread at slow would not have fallen below 0.149 ns. In demod-r26 it gave engine 1
  one buffer (partners from +0.325 to +0.170 ns at slow, with the spread at 0.170 ns).
- A first start of demod-r25 at commit 1f6ab0b was stopped after 23 minutes, at the top's global route, to take in
  the testbench and the antenna and tree changes of commits 4f36878 and 2e634e9.

Not done: detailed routing, the repair stages and sign-off of either run.

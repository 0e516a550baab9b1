demod-r3: routability study of the top at global route
======================================================

Run demod-r2 left 3,177 global-route overflow after the tree (15 iterations). This study looked for its cause on
the flow of commit 85753d7, each probe changing one thing and routing the placed or tree-built database globally
with the level's settings: 15 congestion iterations, layer adjustments of 0.5, 0.3, 0.15 and 0.15 on Metal2 to
Metal5, and the clock nets' spacing rule dropped. Overflow is the total of the router's final congestion report.
The probe scripts were scratch files beside the build and are not part of the flow. Like runs in demod-g1 differed
by up to 1,300 overflow, so only large steps count.

.. list-table::
   :header-rows: 1
   :widths: 8 56 12 12

   * - Probe
     - Change against demod-r2
     - Tree
     - Overflow
   * - base
     - none (demod-r2, placed database)
     - no
     - about 1,362
   * - B
     - routability-driven global placement (``-timing_driven -routability_driven``)
     - no
     - 995
   * - D35
     - B with a placement density of 0.35
     - no
     - 5,244
   * - D45
     - B with a placement density of 0.45
     - no
     - 6,328
   * - r3a
     - B; engines moved east to end one halo west of the keep-out, sample SRAM against the west edge, AXI pins
       between the middle and the SRAM
     - yes
     - 4,660
   * - r3b
     - r3a with the sample pins next to the sample SRAM and AXI and scan in the south half
     - yes
     - 10,065
   * - r3e
     - B; engines centred as in demod-r2, sample SRAM against the west edge, AXI pins below it
     - yes
     - 5,252
   * - r3e50
     - r3e with 50 congestion iterations
     - yes
     - 7,416

A partial placement blockage over the bank channel (``create_blockage -max_density 0.35``) was tried as well: the
legalizer failed (DPL-0036) and the global placer diverged (GPL-0323), so it was dropped.

Where the overflow lies
-----------------------

The congestion report was binned by region. In r3e, 1,613 of the 5,252 lie over bank B1 and 1,011 over B5 in the
vertical direction, 677 over B0, and 454 in the channel in the horizontal direction. In B, 339 lie over B1
(vertical), 185 in the channel and 154 over B5. Vertical overflow over a bank is a route that the router could
not fit into a bank gap and took straight across an SRAM, which blocks Metal2 and Metal4.

Diagnosis
---------

- The routes over the banks belong to about 180 nets: crossbar slice registers that the placer put outside the
  channel (``engine_wdata``, ``engine_addr``, ``readout_addr``, ``lane_data``, ``ro_cell``) and engine request and
  return bits. Each 45 um bank gap offers the router only about 113 vertical tracks after the layer adjustments
  (a gcell of 7.2 um at the gap's edge has a capacity of 8 to 10, the five inside it 19), and the gaps are full.
- The engines' request and return pins lie at engine-local x = 6 to 205 um, at the engine's west end, not over the
  gaps, so each bus jogs 150 to 450 um along its strip.
- The sample SRAM (R90, 64.36 x 784.48 um) takes Metal5 away over its whole length: the grid's TopMetal1 vias onto
  its Metal4 supply pins leave the router no Metal5 capacity there. AXI wires from pins on the west edge beside the
  SRAM cannot cross it and must pass it in the lane between it and the edge (145 to 312 horizontal overflow beside
  it in the probes).
- The channel holds about half of the top's logic at a placement density of 0.65, where the plan budgeted about 15%
  of its area for cells, which leaves the crossbar's slices no room at their bank pins.
- Lower placement densities spread the logic over more bank-row crossings and made the overflow worse.
- More congestion iterations made it worse too (r3e50).
- repair_tie_fanout at the floorplan runs before the macros are placed, so the sample SRAM's 204 tie cells sit
  about 350 um from its pins.
- With both corners loaded in one session, ``reg_clk``, a generated clock, carries the slow corner's latency up to
  its gate at the fast corner as well. The tree's hold repair then sees about 1,165 false fast-corner hold misses
  (down to -1.96 ns, on ``s_axi_*`` registers) and adds delay cells on ``reg_clk`` paths, which cost setup (for
  example eight delay cells on the recovery path from the register reset synchronizer to the threshold registers,
  -0.257 ns). Sign-off times one corner at a time and does not see these misses. This is open.

Gap sizing
----------

On the placed database of r3f (r3e's floorplan with the stock timing-driven placement), a count of the nets whose
pins lie on both sides of a bank row gave 720 across the north row and 554 across the south row. Of the north
row's, about 390 span or lie nearest the first gap, about 200 the second and 15 the third; 150 use the west column.
The gaps were then sized to that demand within the outline: 90, 65 and 44 um from west to east, with a west column
of 180 um. Three probes ran from the floorplan with these gaps, through the tree:

.. list-table::
   :header-rows: 1
   :widths: 8 56 14 14

   * - Probe
     - Floorplan and placement
     - Slow setup after the tree (ns)
     - Overflow
   * - r3f
     - equal gaps of 45 um, sample SRAM against the west edge, AXI pins below it, timing-driven placement
     - -0.252
     - 7,508
   * - v1
     - r3f with the sized gaps
     - -0.211
     - 6,283
   * - v2
     - v1 with routability-driven placement
     - -0.693
     - 4,105
   * - v3
     - sized gaps, routability-driven placement, the sample SRAM and the AXI pins as in demod-r2
     - -0.017
     - 2,792

In these probes the placer filled the wider gaps with cells (810 cells, 17,384 um2, in the first gap of v3), which
take the tracks that the gaps were widened for. A router-side alternative, a global-route region adjustment of 0
over the gaps, raised the router's reported Metal2 and Metal4 resources from about 0.3 and 0.5 million to over
8 million and left more overflow (8,744 against 7,508), so it was dropped.

What followed
-------------

The flow took v3's floorplan, with placement blockages over the gaps so that no cell stands in them, and
routability-driven placement. The move of the AXI pins below the sample SRAM was not kept: v3, with the pins in
the north half as before, had the least overflow of the three. Run demod-r4 takes this floorplan through every
stage.

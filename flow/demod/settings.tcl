# Assembled block settings

set top demod

# Hardened blocks and the levels that build them
set hardened {hyp_engine engine}

# SRAM macros by use
set sram_macros {
  bank RM_IHPSG13_2P_512x32_c2_bm_bist
  symbols RM_IHPSG13_2P_512x32_c2_bm_bist
  samples RM_IHPSG13_1P_64x64_c2_bm_bist
}

set scan_chains 8

# Routing
set signal_layers Metal2-Metal5
# Global-route adjustments: a crowded Metal2 slows detailed routing most, so it keeps the largest. Metal2 and
# Metal4 carry every wire that crosses a bank row, and only in the gaps between banks, which hold no cells and so
# need no room for pin access; Metal4 and Metal5 hold few pins anywhere. With 0.5, 0.3, 0.15 and 0.15 the global
# router found the gaps full and laid about 60 nets straight across the banks (run demod-r4), where the detailed
# router could only short them to the SRAMs' Metal4 supply pins. On the same placed database, 0.4, 0.3, 0 and 0.1
# took the overflow from 1,850 to 363 and left no route across a bank (run demod-r5). Metal5 holds no cell pins,
# so it keeps all its tracks: in the probes of run demod-r23 the channel's overflow lay at the gap mouths on Metal3
# and Metal5.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0 Metal5 0}

# Global route: congestion iterations, and the overflow left to the detailed router
# The global router leaves about 1,000 to 3,000 overflow over the banks and beside the sample SRAM, where it puts
# routes on the layers that the macros block although Metal5 above them is free (run demod-g1). The detailed
# router, which sees the real shapes, takes that over. The clock nets' spacing rule is dropped, because the router
# otherwise starts a new round of iterations each time it gives the rule up on a net. With the AXI pins on the
# north edge, 15 congestion iterations left an overflow of 6 in the south strip and the channel, and 30 left none
# (probes of run demod-r23, about 25 s an iteration); with the pins behind the sample SRAM, 50 had left 202.
set congestion_iterations 30
set overflow_limit 6000
set clock_ndr 0

# Placement
# Routability-driven placement spreads the logic that crowds the bank gaps: in run demod-r3 it took the placed
# top's global-route overflow from about 1,362 to 995, and after the tree from 6,283 to 4,105 on one floorplan.
set place_density 0.65
set global_place_args {-timing_driven -routability_driven}

# Repair before routing
# Timing repair on the global route was still in its first iteration after 95 minutes (run demod-r2), and its
# repair_design alone ran over 20 minutes without finishing an iteration at an overflow of 381 (a probe of run
# demod-r6), so the top leaves it off and takes its misses to the routed database. Antenna repair at global route
# rerouted 842 nets incrementally after one round of diodes and was still routing after 25 minutes (run
# demod-r4), so it is off too and the detailed-route stage repairs antennas on the real wires. The detailed router
# stops after 30 iterations, so that a congested route ends with its markers counted rather than running on.
set global_route_repair 0
set antenna_iterations 0
set detail_route_iterations 30

# Diodes for the gates that the strict antenna reading would flag (repair_routed_antennas in flow/load.tcl)
# The prediction ran up to 2.4 high on demod-r22's final DEF against the deck's limit of 200, and pins at 195.5
# passed, so gates from 150 up get a diode.
set antenna_predict_limit 150

# Placement estimates, scaled to the extracted routes
# On the routed top of run demod-r5, extraction gave nets of over 1 mm 1.36 times the placement estimate's wire
# capacitance (median; 1.5 summed over 381 nets), against 1.07 on nets under 50 um. Long nets bind timing and
# slew, so placement estimates take 1.4 on capacitance and 1.25 on resistance, for the routes' detours. The
# global-route estimate keeps the platform's figures: it gave long nets 1.38 times too little capacitance but short
# ones 1.6 times too much, and scaling it made the top read -3.65 ns at global route.
set placement_wire_scale {1.25 1.4}

# Margins on the Liberty limits of 2.5 ns slew and 0.6 pF, which left long nets driven by single-strength buffers
# that the routes then took over the limits (run demod-r5: 391 slew and 169 capacitance pins after routing). The
# margins act on the resizer's own wire model even where extracted parasitics are loaded: on demod-r7's final
# database, repair_design found 77 slew misses in the extraction and left 75 of them, because its model gave the
# crossbar's lane nets, 1.2 to 1.5 mm long, about 0.35 pF where extraction gives 0.78 to 1.19 pF. A wire length
# limit of 500 um per driver, tried for that in the first attempt of run demod-r8, put buffers where the lane nets'
# straight lines cross the bank rows: the global router then laid 143 nets across the banks and overflowed by
# 6,312 (655 without it), so the top has no such limit and those nets stay open under the electrical check.
set repair_design_margins {-slew_margin 30 -cap_margin 20}

# Setup repair at the tree strung up to 19 rebuffer cells in a row on a side path of the sample counter (a probe of
# run demod-r6 with the scaled estimates); removing the 39 chained ones and repairing again without buffering took
# that probe's slow slack from -0.379 to -0.154 ns.
set remove_rebuffer_chains 1

# Clock nets whose driver legalization left over 200 um from its loads, and whose loads see over 0.3 ns at the slow
# corner, get repeaters (flow/cts.tcl). On the tree of run demod-r5 that is 22 nets, among them the two behind its
# slew and port skew misses (41 buffers). Repeating every net over 200 um put 162 buffers on the tree of a probe of
# run demod-r6, up to four in a row, and the sample counter's flops then took their clock 0.64 ns ahead of the
# registers' mean, which cost its input path as much.
set clock_far_loads_um 200
set clock_repeat_slew_ns 0.3

# Clock gates move to the centre of their branches, and the SRAMs' clock pins are balanced to the free registers
# (flow/cts.tcl). In run demod-r7 the register clock gate drove a 430 um wire at a 1.84 ns slew, and the SRAMs,
# balanced with the engines' internal flops on the macro tree, took their clock 1.2 ns after the registers that
# capture their read data (62 setup misses at slow, worst -0.192 ns).
set clock_gates_at_branch 1

# Tree wires and the SRAM rows (flow/cts.tcl). On the routed top of the first probe of run demod-r9, with tree
# buffers moved to their loads' side of the rows, the tree's wires that still crossed a bank row were routed
# 1.4 to 1.5 mm long for spans of 250 um, and the wire from the clock root to the macro tree's first buffer, 795 um
# along the upper row's pin face, 4.76 mm; the macro tree, with the engines, SRAMs and clock gates, took its clock
# 1.09 ns after the free registers at slow, where the tree's own estimate had them within 0.06 ns (in run
# demod-r8 such a lateness made the repair after routing put delay cells on shared nets). Tree buffers move to the side of a row where their driver and
# loads are, each wire that must still cross a row runs through the nearest gap to a buffer at its far mouth, and a
# tree wire longer than 300 um gets a buffer every 300 um or less. At global route on the same placement, the
# root wire's guides reached 1,207 um beyond its pins' box with the first two steps and stayed within it with all
# three, and the worst tree net then reached 786 um beyond, a link through the narrowest gap (run demod-r9, with a
# buffer at each mouth of the gap; run demod-r10 has the far one alone).
set clock_buffers_by_sram_rows 1
set clock_gap_buffers 1
set clock_max_wire_um 300
set balance_sram_clocks 1

# Engines are clocked with the registers that talk to them (flow/cts.tcl)
set balance_engine_clocks 1

# Hold into reg_clk is not repaired at the tree, where both corners are loaded (flow/cts.tcl)
set cts_hold_skip_clocks {reg_clk}

# Repair on the routed database
# Placement-time repair sized the long nets for shorter routes than the router gave them (run demod-r4: 460 slew
# and 195 capacitance misses, setup -4.304 ns and recovery -1.400 ns at slow), so the top repairs again on its
# extracted routes before it is final (flow/route_repair.tcl). Nets that the repair creates have no parasitics,
# so in run demod-r5 it put single-strength buffers on 500 fF routes, and rebuffering split routed nets into
# pieces timed without wires: setup went from -2.191 to -3.238 ns. repair_design there now takes no buffer weaker
# than buf_4 and no delay cell, and setup repair only sizes and swaps pins.
set route_repair_hold_margin 0.05
# The ECO's margins (the specification's ECO margins). With sign-off's extraction (since run demod-r15) and the SDC
# read after it, the flow reads sign-off's figures on one database. The hold margin covers what the ECO's later
# sessions take from repaired paths, up to 0.077 ns (runs demod-r13, demod-r14 and demod-r19), and the setup margin
# the repair's estimate of its unrouted new nets, which fell by up to 0.079 ns once routed outside a detour
# (demod-r18). A hold margin of 0.15 ns put 2,266 cells in, where sign-off reported 8 endpoints; 0.08 ns put 255
# (run demod-r14).
set route_eco_hold_margin 0.10
set route_eco_setup_margin 0.1
set route_repair_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set route_repair_setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
# The repair's own wire model at 2 x the platform's signal resistance and 3 x its capacitance: on demod-r7's final
# database the crossbar's lane nets that miss the slew limit carry 0.78 to 1.19 pF of extracted wire, about 3.2 x
# the platform's figure over their Steiner length. With the placement scale (1.25, 1.4) repair_design put 11
# buffers on the 102 nets that it found missing and left 75 slew misses; with this scale it puts 114.
set route_repair_wire_scale {2.0 3.0}

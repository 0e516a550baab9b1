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
# took the overflow from 1,850 to 363 and left no route across a bank (run demod-r5).
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0 Metal5 0.1}

# Global route: congestion iterations, and the overflow left to the detailed router
# The global router leaves about 1,000 to 3,000 overflow over the banks and beside the sample SRAM, where it puts
# routes on the layers that the macros block although Metal5 above them is free (run demod-g1). The detailed
# router, which sees the real shapes, takes that over. Each congestion iteration costs about 40 s here, and the
# clock nets' spacing rule is dropped, because the router otherwise starts a new round of iterations each time it
# gives the rule up on a net.
set congestion_iterations 15
set overflow_limit 6000
set clock_ndr 0

# Placement
# Routability-driven placement spreads the logic that crowds the bank gaps: in run demod-r3 it took the placed
# top's global-route overflow from about 1,362 to 995, and after the tree from 6,283 to 4,105 on one floorplan.
set place_density 0.65
set global_place_args {-timing_driven -routability_driven}

# First full pass
# Timing repair on the overflowing global route was still in its first iteration after 95 minutes (run demod-r2),
# so the top leaves it off and takes its misses to the routed database. Antenna repair at global route rerouted
# 842 nets incrementally after one round of diodes and was still routing after 25 minutes (run demod-r4), so it
# is off too and the detailed-route stage repairs antennas on the real wires. The detailed router stops after 30
# iterations, so that a congested route ends with its markers counted rather than running on.
set global_route_repair 0
set antenna_iterations 0
set detail_route_iterations 30

# Repair on the routed database
# Placement-time repair sized the long nets for shorter routes than the router gave them (run demod-r4: 460 slew
# and 195 capacitance misses, setup -4.304 ns and recovery -1.400 ns at slow), so the top repairs again on its
# extracted routes before it is final (flow/route_repair.tcl).
set route_repair_hold_margin 0.05

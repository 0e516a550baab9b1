# Clock tree

set stage cts
source flow/load.tcl
load_checkpoint scan_stitch {slow fast}
set_dont_use $dont_use

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks. The SRAMs stay on
# the tree builder's macro tree, which balances them with the engines' internal flops; where the level asks, they
# are balanced to the registers further down. An engine counts with the insertion delay of its view.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -repair_clock_nets \
  -dont_use_dummy_load
report_cts -out_file $build/reports/cts_tree.txt

# Bring back the tree buffers that the builder left outside the core
# The tree builder moves a buffer whose place falls on a hard block off the block, and can take it to the die's
# edge: on the top's floorplan of commit beba1dc it put seven leaf buffers of registers at the top of the north
# strip (y = 1,440 to 1,460 um) on the die's north edge (y = 1,970 um), beyond the north engines, where
# legalization found no site within its reach (DPL-0036). Each tree buffer that stands outside the core moves to
# the centre of its loads; one over a hard block inside the core is left to the steps below and to legalization,
# as before.
proc recall_stray_tree_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]
        && [$box yMax] <= [$core yMax]} continue
    set xs {}
    set ys {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    lassign [$inst getLocation] x0 y0
    set x1 [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y1 [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x1 $y1
    lappend moved [format "%s %.0f um" [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  }
  progress "[llength $moved] tree buffers outside the core moved to their loads' centre[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
}
recall_stray_tree_buffers

# Time the built tree
# The port budgets now count from the mean arrival at the registers, which the SDC reads from the tree.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
estimate_parasitics -placement

# Keep each tree buffer on the side of the SRAM rows where its loads are
# The tree builder lays its branches out as if the SRAM rows were not there, and legalization moves a buffer whose
# place falls in a row to the row's nearer edge, which may be the far side from its loads. Every wire between the
# two sides must then take a gap between the SRAMs, and those are full. In run demod-r8 one buffer of the back end's
# gated branch stood above the upper bank row with its driver and all four loads below it: the router took both
# wires through a gap 800 um away, extraction gave them 5.8 times the wire capacitance that the tree was built on,
# and the back end's registers took their clock 1.0 ns after the rest at the slow corner, about 0.75 ns of it on
# those two wires; the repair after routing then paid with delay cells on the core reset's trunk and on the back
# end's start.
# Where the level asks (clock_buffers_by_sram_rows), each buffer of the tree moves to the side that its driver and
# loads cross the fewest rows from, at the centre of the pins on that side.
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
proc tree_row_crossings {rows} {
  set crossings 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x0 y0
    set here [row_side $y0 $rows]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr crossings [expr {abs([row_side $y $rows] - $here)}]
      }
    }
  }
  return $crossings
}
proc place_buffers_by_sram_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [sram_rows]
  if {![llength $rows]} {
    error "clock_buffers_by_sram_rows: no SRAM rows"
  }
  set die [$block getCoreArea]
  set margin [expr {10 * $dbu}]
  set moved 0
  set before [tree_row_crossings $rows]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm X] getNet]
      if {$in eq "NULL" || $out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
      set pins {}
      set driver [net_driver_xy $in]
      if {[llength $driver]} {
        lappend pins $driver
      }
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend pins [list $x $y]
        }
      }
      lassign [$inst getLocation] x0 y0
      set here [row_side $y0 $rows]
      set best $here
      set best_cost ""
      set cost_here 0
      for {set side 0} {$side <= [llength $rows]} {incr side} {
        set cost 0
        foreach pin $pins {
          incr cost [expr {abs([row_side [lindex $pin 1] $rows] - $side)}]
        }
        if {$side == $here} {
          set cost_here $cost
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best $side
        }
      }
      if {$best_cost >= $cost_here} continue
      # The band between the rows on each side of the chosen side
      set low [expr {$best == 0 ? [$die yMin] : [lindex $rows [expr {$best - 1}] 1]}]
      set high [expr {$best == [llength $rows] ? [$die yMax] : [lindex $rows $best 0]}]
      set xs {}
      set ys {}
      foreach pin $pins {
        if {[row_side [lindex $pin 1] $rows] == $best} {
          lappend xs [lindex $pin 0]
          lappend ys [lindex $pin 1]
        }
      }
      set x1 [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y1 [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      set y1 [expr {min(max($y1, $low + $margin), $high - $margin)}]
      $inst setLocation $x1 $y1
      incr moved_now
    }
    incr moved $moved_now
    if {!$moved_now} break
  }
  set after [tree_row_crossings $rows]
  progress "tree buffers by SRAM rows: [llength $rows] rows, $moved moves, tree wires across a row $before before, $after after"
}
if {[info exists clock_buffers_by_sram_rows] && $clock_buffers_by_sram_rows} {
  place_buffers_by_sram_rows
  estimate_parasitics -placement
}

# Take each tree wire that still crosses an SRAM row through the nearest gap, with a buffer at its far mouth
# A wire from one side of a row to the other finds the gaps full and detours: on the routed top of the first probe of
# run demod-r9, which had the step above, the tree's wires across the upper bank row were routed 1.4 to 1.5 mm long for
# 250 um spans, with 6 to 8 times the estimated capacitance. Where the level asks (clock_gap_buffers), the loads of a
# tree net on the far side of a row take their clock from a buffer placed at the far mouth of the gap nearest the wire,
# so that the wire to it runs straight through the gap. Run demod-r9 had a buffer at each mouth, and each of the step's
# three passes took the link that the pass before had made across the row again, so that a crossing had up to three
# pairs in a row (of the 251 gap buffers in demod-r9's tree, 207 are driven by another); the tree stage's hold repair
# then put 1,975 hold buffers on the tree, most of them in the bank channel. A gap buffer's input now counts as the end
# of a link, and with the far buffer alone the tree stage of run demod-r10 put 61 gap buffers and 1,473 hold buffers on
# the same placed database (demod-r8, without the gap links and repeaters: 1,091).
proc place_gap_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [sram_rows]
  set mouth [expr {8 * $dbu}]
  set links 0
  set nets 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set crossed 0
      set driver [driver_iterm $net]
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] found_xy dx dy
      set here [row_side $dy $rows]
      # The loads beyond the nearest row on each side
      foreach direction {1 -1} {
        set far {}
        set far_iterms {}
        set xs {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          # A gap buffer is the far end of a link already made
          if {[string match clock_gap* [[$iterm getInst] getName]]} continue
          lassign [$iterm getAvgXY] found_xy x y
          set side [row_side $y $rows]
          if {($side - $here) * $direction > 0} {
            lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend far_iterms $iterm
            lappend xs $x
          }
        }
        if {![llength $far]} continue
        set row [lindex $rows [expr {$direction > 0 ? $here : $here - 1}]]
        lassign $row y0 y1
        set lx [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set gx [expr {[nearest_gap $row $dx $lx] / double($dbu)}]
        set far_y [expr {($direction > 0 ? $y1 + $mouth : $y0 - $mouth) / double($dbu)}]
        set sta_net [get_nets [$net getName]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net -load_pins [iterm_pins $far_iterms] -location [list $gx $far_y] \
          -buffer_name clock_gap
        set far_buffer [inserted_driver [$driver getInst] [lindex $far_iterms 0]]
        [[$far_buffer findITerm X] getNet] setSigType CLOCK
        incr links
        set found 1
        set crossed 1
      }
      incr nets $crossed
    }
    if {!$found} break
  }
  progress "$links gap buffers on $nets tree nets across SRAM rows"
}
if {[info exists clock_gap_buffers] && $clock_gap_buffers} {
  place_gap_buffers
  estimate_parasitics -placement
}

# Move each clock gate to the centre of the branch that it drives
# Placement leaves a gate where its enable and the clock root pull it, and the tree builder then hangs its whole
# branch below it. In run demod-r7 the register clock gate, a single-strength cell, stood about 540 um from its
# registers' centre and drove a 430 um wire to the first buffer of its branch at a 1.84 ns slew at the slow
# corner, which put the reg_clk registers 1.4 ns after the rest in shift mode. Where the level asks
# (clock_gates_at_branch), a gate moves to the centre of the loads on its output, so that the long wire lies
# before it, where a tree buffer drives it. Legalization follows below.
if {[info exists clock_gates_at_branch] && $clock_gates_at_branch} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "clock gate [$inst getName] drives nothing"
    }
    lassign [$inst getLocation] x0 y0
    set x1 [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y1 [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x1 $y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend moved [format "%s %.0f um" [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  }
  estimate_parasitics -placement
  progress "clock gates moved to the centre of their branches: [join $moved {, }]"
}

# Repeat the tree's long wires
# The global router takes a long clock wire round congestion like any other net: on the routed top of the first
# probe of run demod-r9, the wire from the clock root to the macro tree's first buffer, 795 um along the upper bank
# row's pin face, was routed 4.76 mm long with 7.2 times its estimated capacitance, and the macro tree (the
# engines, SRAMs and clock gates) took its clock 1.09 ns later than the tree was built for. Where the level
# asks (clock_max_wire_um), each load further than that from its driver, alone or with the loads within 60 um of
# it, gets a chain of buffers on the straight line from the driver, one every clock_max_wire_um or less.
if {[info exists clock_max_wire_um]} {
  repeat_long_clock_wires $clock_max_wire_um
  estimate_parasitics -placement
}

# Repeat the tree's nets whose driver stands far from its loads and whose slew is high
# Legalization moves a tree buffer whose place falls in a macro to the macro's edge, up to a few hundred um from the
# loads that it was meant to sit among, and the route round the macro then breaks the clock slew limit (run
# demod-r5: 528 ps at typ on the pins of one such net, and a port register 0.66 ns late behind it). Where the
# level asks, a net whose loads lie over clock_far_loads_um from its driver and see over clock_repeat_slew_ns at
# the slow corner gets a buffer at the loads' centre, and one more halfway where the rest stays long. Each
# repeater delays its branch, so the slew bound keeps them to the nets that need them.
proc repeat_clock_net {net load x y} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -location [list $x $y] -buffer_name clock_repeater
  set repeater [driver_of $load]
  [$load getNet] setSigType CLOCK
  return $repeater
}
if {[info exists clock_far_loads_um]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeaters 0
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads $iterm
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getAvgXY] found dx dy
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set distance [expr {(max(0, $x0 - $dx, $dx - $x1) + max(0, $y0 - $dy, $dy - $y1)) / double($dbu)}]
    if {$distance <= $clock_far_loads_um} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
      error "no timing net for [$net getName]"
    }
    set slew 0.0
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $clock_repeat_slew_ns} continue
    lappend far [list $sta_net [lindex $loads 0] $xs $ys $dx $dy]
  }
  foreach item $far {
    lassign $item sta_net load xs ys dx dy
    set cx [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
    set cy [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
    set near [repeat_clock_net $sta_net $load $cx $cy]
    incr repeaters
    set rest [expr {abs($cx - $dx / double($dbu)) + abs($cy - $dy / double($dbu))}]
    if {$rest > 2 * $clock_far_loads_um} {
      repeat_clock_net $sta_net [$near findITerm A] [expr {($cx + $dx / double($dbu)) / 2}] [expr {($cy + $dy / double($dbu)) / 2}]
      incr repeaters
    }
  }
  estimate_parasitics -placement
  progress "$repeaters repeaters on [llength $far] clock nets whose loads lie over $clock_far_loads_um um from their\
    driver and see over $clock_repeat_slew_ns ns"
}

# Find the clock gate above each register, or none
# The tree builder hangs every clock gate on its macro tree, as deep as the free registers, and builds the gated
# branch below it, so each gated branch arrives later or earlier than the free registers by up to a few ns.
set block [ord::get_db_block]
proc clock_source {iterm} {
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

set branches {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set gate [clock_source [$inst findITerm CLK]]
  dict lappend branches [expr {$gate eq "" ? "free" : [$gate getName]}] "[$inst getName]/CLK"
}
set target [mean_arrival [dict get $branches free]]
progress [format "free registers arrive at %.3f ns on average at the slow corner" $target]

# Balance each gated branch against the free registers
# A late gate takes its clock from further up the tree, dropping the delay buffers that fed it alone, and an
# early one gains buffers in front of it, until its registers' mean arrival lies within one buffer of the free
# registers'.
set step_buffer sg13g2_buf_16
dict for {gate_name pins} $branches {
  if {$gate_name eq "free"} continue
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set before [mean_arrival $pins]
  set added 0
  set removed 0
  for {set round 0} {$round < 60} {incr round} {
    set offset [expr {[mean_arrival $pins] - $target}]
    if {abs($offset) < 0.06} break
    if {$offset < 0} {
      insert_buffer -buffer_cell $step_buffer -net [get_nets [[$gate_clock getNet] getName]] \
        -load_pins [get_pins $gate_name/CLK] -buffer_name ${gate_name}_balance_$added
      incr added
    } else {
      # Take the gate's clock from one buffer further up, and remove that buffer if it drives nothing else
      set net [$gate_clock getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
      set upstream [[$driver findITerm A] getNet]
      $gate_clock disconnect
      $gate_clock connect $upstream
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr removed
    }
    estimate_parasitics -placement
  }
  progress [format "%s: %d registers from %.3f to %.3f ns, %d buffers added, %d removed" \
    $gate_name [llength $pins] $before [mean_arrival $pins] $added $removed]
}

# Clock the SRAMs with the registers
# The tree builder puts the SRAMs on its macro tree with the engines and balances them to the engines' internal
# insertion delay, which the views give. Where the level asks (balance_sram_clocks), each SRAM clock pin moves onto
# the tree net nearby whose loads arrive nearest the registers that capture its read data, no later than the free
# registers' mean, here on placement estimates and again on the extracted routes in the repair after routing
# (balance_sram_clock_pins in flow/load.tcl).
if {[info exists balance_sram_clocks] && $balance_sram_clocks} {
  balance_sram_clock_pins $target $step_buffer 1
  check_gated_sram_clocks
}

# Clock each engine with the registers that talk to it
# The tree builder balances an engine's clk pin against the other macros by the insertion delay of its view, not
# against the top's registers that exchange data with the engine. On the tree of run demod-r22, on placement
# estimates, the registers that talk to engine 1 took their clock 0.230 ns after engine 1's registers at slow and
# 0.109 ns at fast. Each engine whose partners arrive later than the limit at slow, and later at fast too, gets a
# buffer on its clk pin, one at a time, while that brings down the worst of its offsets at both corners and the
# spread of the four clk pins' arrivals at slow. In run demod-r24 three buffers on engine 1 met its partners but left
# its clk pin 0.322 ns after the earliest engine's at slow after routing, over the 0.3 ns that the pins may differ.
proc engine_partner_offsets {name} {
  set offsets {}
  foreach corner {slow fast} {
    lassign [dict get [engine_partners $corner $name] $name] mean partner_mean count
    lappend offsets [expr {$partner_mean - $mean}]
  }
  return $offsets
}
proc engine_clock_error {offsets} {
  set means [lmap {engine entry} [engines slow] {lindex $entry 0}]
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  return [tcl::mathfunc::max $spread {*}[lmap value $offsets {expr {abs($value)}}]]
}
proc balance_engine_clocks {limit buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lines {}
  foreach name [dict keys [engines slow]] {
    set offsets [engine_partner_offsets $name]
    set error [engine_clock_error $offsets]
    set before [concat $offsets $error]
    set added 0
    while {$added < 4 && [lindex $offsets 0] > $limit && [lindex $offsets 1] > 0} {
      set clock_pin [get_pins [literal $name]/clk]
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name engine_clock_delay
      set net [[sta::sta_to_db_pin $clock_pin] getNet]
      $net setSigType CLOCK
      estimate_parasitics -placement
      set after [engine_partner_offsets $name]
      set error_after [engine_clock_error $after]
      if {$error_after >= $error} {
        set iterm [sta::sta_to_db_pin $clock_pin]
        set added_buffer [driver_of $iterm]
        set output [$iterm getNet]
        $iterm disconnect
        $iterm connect [[$added_buffer findITerm A] getNet]
        odb::dbInst_destroy $added_buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      set offsets $after
      set error $error_after
      incr added
    }
    lappend lines [format "%s %d buffers, partners %+.3f / %+.3f ns at slow / fast, worst with the clk-pin spread %.3f, then %+.3f / %+.3f and %.3f" \
      $name $added {*}$before {*}$offsets $error]
  }
  progress "engine clk pins: [join $lines {; }]"
}
if {[info exists balance_engine_clocks] && $balance_engine_clocks} {
  balance_engine_clocks 0.05 sg13g2_buf_4
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_corner_slack cts_before_repair

# Repair setup at the slow corner and hold at both, with the fast corner loaded beside the slow one
# so that a hold buffer never takes setup slack that the slow corner needs.
# With both corners loaded, a generated clock takes the slow corner's latency up to its gate at the fast corner
# too, so the resizer sees hold misses into its registers that sign-off, one corner at a time, does not. Where the
# level names such clocks (cts_hold_skip_clocks), hold into them is left to the repair after routing, which
# repairs hold with the fast corner alone. In run demod-r7 this session put about 3.4 ns of delay cells (at slow)
# on the core reset's trunk, which every flop's recovery then paid (-0.099 ns at slow).
if {[info exists cts_hold_skip_clocks]} {
  set_false_path -hold -to [get_clocks $cts_hold_skip_clocks]
  progress "hold into $cts_hold_skip_clocks left to the repair after routing"
}
repair_timing -setup -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Where the level asks, take out the rebuffer chains and repair setup again without buffering, then hold
# The list is never empty here: remove_buffers with no names strips every buffer, the tree's too.
if {[info exists remove_rebuffer_chains] && $remove_rebuffer_chains} {
  set chained [rebuffer_chains]
  progress "[llength $chained] rebuffer cells in chains"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    report_corner_slack cts_without_chains
    repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -match_cell_footprint -verbose
    repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and the repaired timing
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency > $build/reports/cts_latency.txt
report_corner_slack cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $build/reports/cts_worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/reports/cts_hold_worst.txt

save_checkpoint cts

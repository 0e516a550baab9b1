# Global routing

set stage global_route
set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint scan_repair {slow fast}
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Protect the hardened blocks' pins
# Their abstracts carry no antenna figures, so the router can't see a long wire into an engine input or out of
# an engine output. A diode goes beside each engine input pin and beside each gate that an engine drives.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master antenna_protect_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {$x - [$::diode_master getWidth] / 2}] [expr {$y - [$::diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict keys $hardened]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      # Step out of the engine's edge, where the pin lies, into the strip beside it
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set engine [$inst getBBox]
      set y [expr {$y - [$engine yMin] < [$engine yMax] - $y ? [$engine yMin] - 2 * $dbu : [$engine yMax] + 2 * $dbu}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  check_placement -verbose
  progress "$diodes diodes protect the hardened blocks' pins"
}

# Keep signal routes off the SRAMs below Metal5
# Over an SRAM only Metal5 is free for signals (specification, Floorplan), but the SRAMs' own obstructions leave
# room on Metal2 and Metal4 between their shapes, where the Metal4 supply pins run. In run demod-r6, at an overflow
# of 655, the global router laid four nets over bank B2 there, and the detailed router could only short them to the
# supply pins (17 markers after 30 iterations). Each SRAM gets obstructions on Metal2 and Metal4 over all but the
# 2 um strip along the edge that holds its signal pins.
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $sram_macros]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list $x $y]
    }
  }
  if {![llength $pins]} {
    error "no signal pins on [$inst getName]"
  }
  # The edge nearest the pins' mean
  set mx [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}]
  set my [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])}]
  set strip [expr {2 * $dbu}]
  set edges [list [expr {$my - $y0}] south [expr {$y1 - $my}] north [expr {$mx - $x0}] west [expr {$x1 - $mx}] east]
  switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
    south { set y0 [expr {$y0 + $strip}] }
    north { set y1 [expr {$y1 - $strip}] }
    west { set x0 [expr {$x0 + $strip}] }
    east { set x1 [expr {$x1 - $strip}] }
  }
  foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
    incr blocked
  }
}
if {$blocked} {
  progress "$blocked obstructions keep Metal2 and Metal4 routes off the SRAMs"
}

# Take the tree builder's spacing rule off the clock nets where the level asks for it
# At the top the global router gives up the rule net by net after each round of congestion iterations and starts
# another round, which took over 45 minutes without converging (run demod-r2).
if {[info exists clock_ndr] && !$clock_ndr} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  progress "$cleared clock nets without their spacing rule"
}

# Route on the cell grid's tracks, with the level's layer adjustments
# A level without settings of its own takes 50 congestion iterations and stops at any overflow.
if {![info exists congestion_iterations]} {
  set congestion_iterations 50
}
if {![info exists overflow_limit]} {
  set overflow_limit 0
}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The route is kept even where it overflows, so that the reports below show where before the stage stops
tee -file $build/reports/global_route_layers.txt [list \
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/reports/global_route_congestion.rpt -verbose -allow_congestion]
set channel [open $build/reports/global_route_layers.txt]
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $channel] -> overflow
close $channel
progress "global route overflow $overflow"

# Take nets that the router laid across a bank row through the nearest gap
# With the gaps nearly full, the router lays a few nets straight across a bank, where the SRAM leaves no vertical
# track free, rather than take the detour to a gap: in run demod-r6, eight nets between the control strips and the
# channel, and the detailed router could only short four of them to the SRAMs' Metal4 supply pins. Such a net gets a
# buffer on each side of the bank row at the nearest gap, the far one driving the loads across the row, so that
# the route between them is the straight one through the gap.
proc bank_crossings {banks margin} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {Metal2 Metal4}} continue
      set box [$guide getBox]
      foreach bank $banks {
        set b [$bank getBBox]
        if {[$box xMax] > [$b xMin] + $margin && [$box xMin] < [$b xMax] - $margin
            && [$box yMax] > [$b yMin] + $margin && [$box yMin] < [$b yMax] - $margin} {
          dict set found [$net getName] $net
        }
      }
    }
  }
  return $found
}
proc by_distance {y a b} {
  set da [expr {min(abs($y - [[$a getBBox] yMin]), abs($y - [[$a getBBox] yMax]))}]
  set db [expr {min(abs($y - [[$b getBBox] yMin]), abs($y - [[$b getBBox] yMax]))}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}
set banks {}
foreach inst [$block getInsts] {
  if {[dict exists $sram_macros bank] && [[$inst getMaster] getName] eq [dict get $sram_macros bank]
      && [string match u_crossbar.* [$inst getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks]} {
  set crossed 0
  set moved 0
  # A net that crosses both rows is taken through one row a pass
  for {set pass 1} {$pass <= 3} {incr pass} {
    set crossings [bank_crossings $banks [expr {20 * $dbu}]]
    if {$pass == 1} {
      set crossed [dict size $crossings]
    }
    if {![dict size $crossings]} break
    global_route -start_incremental
    dict for {name net} $crossings {
      set driver ""
      set xs {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        if {[$iterm isOutputSignal]} {
          set driver_y $y
          set driver $iterm
        }
      }
      if {$driver eq ""} continue
      # The first bank row, seen from the driver, with loads beyond it
      set far {}
      foreach bank [lsort -command [list by_distance $driver_y] $banks] {
        set bottom [[$bank getBBox] yMin]
        set top [[$bank getBBox] yMax]
        set driver_below [expr {$driver_y < $bottom}]
        if {!$driver_below && $driver_y < $top} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          lassign [$iterm getAvgXY] found x y
          if {$driver_below ? $y > $top : $y < $bottom} {
            lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
        if {[llength $far]} break
      }
      if {![llength $far]} continue
      set row [lsort -integer -index 0 [lmap other $banks {expr {[[$other getBBox] yMin] == $bottom ?
        [list [[$other getBBox] xMin] [[$other getBBox] xMax]] : [continue]}}]]
      # The gap nearest the net's middle
      set middle [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set best ""
      foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set gap [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
        if {$best eq "" || abs($gap - $middle) < abs($best - $middle)} {
          set best $gap
        }
      }
      set gx [expr {$best / $dbu}]
      set near_y [expr {$driver_below ? $bottom / double($dbu) - 6.0 : $top / double($dbu) + 6.0}]
      set far_y [expr {$driver_below ? $top / double($dbu) + 6.0 : $bottom / double($dbu) - 6.0}]
      set sta_net [get_nets $name]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins $far -location [list $gx $far_y] -buffer_name gap_buffer
      # The far buffer is now the one load of the net beyond the row
      set far_input {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal] && ($driver_below ? $y > $top : $y < $bottom)} {
          lappend far_input [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins $far_input -location [list $gx $near_y] -buffer_name gap_buffer
      incr moved
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/global_route_gap_congestion.rpt
  }
  set left [bank_crossings $banks [expr {20 * $dbu}]]
  progress "$crossed nets crossed a bank row away from a gap, $moved buffer pairs at gaps, [dict size $left] cross one now"
}

# Bank channel use at cuts between the tap gaps
# Counts the global routes that cross each cut on Metal3 and Metal5 between the two bank rows, against the tracks
# in the channel on that layer.
if {[llength $banks]} {
  set south_top [tcl::mathfunc::max {*}[lmap inst $banks {expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMax] : [continue]}}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap inst $banks {expr {[$inst getOrient] eq "R0" ? [[$inst getBBox] yMin] : [continue]}}]]
  set columns [lsort -integer -unique [lmap inst $banks {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}}]]
  set edges [lsort -integer -unique [lmap inst $banks {[$inst getBBox] xMax}]]
  set starts [lsort -integer -unique [lmap inst $banks {[$inst getBBox] xMin}]]
  set cuts {}
  foreach column $columns {
    lappend cuts bank $column
  }
  foreach edge [lrange $edges 0 end-1] start [lrange $starts 1 end] {
    lappend cuts gap [expr {($edge + $start) / 2}]
  }
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {Metal3 Metal5}} continue
      set box [$guide getBox]
      if {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom} continue
      foreach {kind x} $cuts {
        if {[$box xMin] < $x && [$box xMax] > $x} {
          dict incr crossings $x,$layer
        }
      }
    }
  }
  set report [open $build/reports/bank_channel.txt w]
  puts $report [format "channel from y = %.2f to %.2f um" [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}]]
  puts $report [format "%-5s %9s %-7s %6s %6s %6s" cut x_um layer wires tracks use_pct]
  foreach {kind x} [lsort -stride 2 -index 1 -integer $cuts] {
    foreach layer {Metal3 Metal5} {
      set tracks 0
      foreach y [[$block findTrackGrid [[$db getTech] findLayer $layer]] getGridY] {
        if {$y > $south_top && $y < $north_bottom} {
          incr tracks
        }
      }
      set wires [expr {[dict exists $crossings $x,$layer] ? [dict get $crossings $x,$layer] : 0}]
      puts $report [format "%-5s %9.2f %-7s %6d %6d %6.1f" $kind [expr {double($x) / $dbu}] $layer $wires $tracks \
        [expr {100.0 * $wires / max($tracks, 1)}]]
    }
  }
  close $report
  progress "bank channel use written to $build/reports/bank_channel.txt"
}

# Stop at an overflow beyond the level's limit, keeping the route for a look at it
if {$overflow > $overflow_limit} {
  save_checkpoint global_route
  error "global route overflows by $overflow, see $build/reports/global_route_congestion.rpt"
}
if {$overflow > 0} {
  progress "overflow $overflow is within the limit of $overflow_limit and is left to the detailed router"
}

# Time on the global routes
estimate_parasitics -global_routing
set figures [report_corner_slack global_route]

# Repair only what the routes' parasitics show
set misses 0
foreach scene [get_scenes] {
  if {[dict get $figures ${scene}_setup_wns] < 0 || [dict get $figures ${scene}_hold_wns] < 0} {
    set misses 1
  }
}
if {[info exists global_route_repair] && !$global_route_repair} {
  if {$misses} {
    progress "timing repair at global route is off for this level; the misses above stand"
  }
} elseif {$misses} {
  global_route -start_incremental
  repair_design -match_cell_footprint {*}$repair_design_margins
  repair_timing -setup -hold -hold_margin 0.05 -match_cell_footprint -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/global_route_repair_congestion.rpt
  estimate_parasitics -global_routing
  report_corner_slack global_route
}

# Repair antennas by the technology's rules
if {![info exists antenna_iterations]} {
  set antenna_iterations 5
}
if {$antenna_iterations > 0} {
  repair_antennas sg13g2_antennanp -iterations $antenna_iterations
} else {
  progress "antenna repair at global route is off for this level; the detailed-route stage repairs on the routed wires"
}
check_placement -verbose
tee -file $build/reports/global_route_antennas.txt {
  check_antennas
}

save_checkpoint global_route

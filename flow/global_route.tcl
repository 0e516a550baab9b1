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

# Take nets that the router laid across a bank row through the nearest gap (flow/load.tcl)
set banks [crossbar_banks]
if {[llength $banks]} {
  lassign [buffer_bank_crossings $banks detailed_placement $build/reports/global_route_gap_congestion.rpt] crossed moved left
  progress "$crossed nets crossed a bank row away from a gap, $moved buffer pairs at gaps, $left cross one now"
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

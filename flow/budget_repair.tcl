# Engine port budgets and the last setup repair on the routed top, after the ECO

# The specification's engine port budgets count from the mean clock arrival at the engine's registers: an input
# arrives by 3.5 ns after it and an output is valid by 4.0 ns after it, and the engine's own SDC asks its inputs to
# change no earlier than that arrival and its outputs to be held no later. The top's SDC bounds only the path to an
# engine input (set_max_delay -ignore_clock_latency 3.5), and that bound reads differently: OpenSTA adds the view's
# setup time at the pin to it, which is negative because the engine's tree (1.13 ns at slow) is longer than its
# input paths (-0.68 ns at engine 3's cfg_freq_step[3] at slow on the second route's database of run demod-r20,
# so a bound of 4.18 ns), and it counts from the launching register's own clock, not from the engine's mean. Sign-off
# then passes where flat timing (scripts/flat_timing.tcl), which measures the budgets as the specification gives
# them, fails. This stage repairs the top against the budgets themselves:
# - hold (PART=hold), at the fast corner alone: after checking the gated SRAM clocks and reporting each engine
#   against its partner registers (the tree stage balances them), a delay cell ahead of each engine input that
#   arrives earlier than the engine's mean plus a margin, and beside the loads of each engine output whose loads
#   need it held later than the engine's mean less that margin;
# - setup (PART=setup), at the slow corner alone: each path into an engine input that arrives later than 3.5 ns
#   less the margin after the engine's mean gets a path-delay bound of its own that reads as that budget; weak
#   drivers of long routed wires on paths that miss setup get a strong buffer (buffer_slow_stages), repair_timing
#   works on both, and the changed nets are routed as in the repair stage;
# - measure (PART=measure), a report of the misses alone.
# An engine's mean is its clk pin's clock arrival plus the latest insertion that its view gives
# (max_clock_tree_path), which lay within 0.015 ns of the mean of its registers in flat timing of run demod-r19
# at both corners.
set stage budget_repair
set ::clock_tree_built 1
source flow/load.tcl
set part $::env(PART)

# Margin on each budget, for the view's insertion against the registers' mean and the engine's port wires, which
# flat timing counts and the top does not
set budget_margin 0.03

# The repair stage's procedures for legalizing new cells, releasing their nets and routing them
proc source_procs {path names} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach name $names {
    set start [lsearch -regexp $lines "^proc $name "]
    if {$start < 0} {
      error "no procedure $name in $path"
    }
    set text ""
    for {set line $start} {$line < [llength $lines]} {incr line} {
      append text [lindex $lines $line] "\n"
      if {[info complete $text]} break
    }
    uplevel #0 $text
  }
}
source_procs flow/route_repair.tcl {route_changed_nets read_constraints buffer_slow_stages lock_placed_cells \
  unlock_placed_cells split_long_guides route_on_cut_guides}
route_on_cut_guides 10

proc number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Hold deficit of one engine port at the fast corner, in ns, positive where its budget is missed by that much
# An input's earliest arrival must come no earlier than the mean plus the margin; an output's loads may need it
# held no later than the mean less the margin (the required time of its earliest edge). Empty for an untimed port.
proc hold_deficit {mean pin direction} {
  set times {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {![number $arrival]} continue
    if {$direction eq "input"} {
      lappend times $arrival
      continue
    }
    set slack [get_property $pin slack_min_$edge]
    if {[number $slack]} {
      lappend times [expr {$arrival - $slack}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  if {$direction eq "input"} {
    return [expr {$mean + $::budget_margin - [tcl::mathfunc::min {*}$times]}]
  }
  return [expr {[tcl::mathfunc::max {*}$times] - $mean + $::budget_margin}]
}

# Ports that miss their hold budget: {pin {pin direction deficit mean}}
proc hold_deficits {engines} {
  set deficits {}
  dict for {name entry} $engines {
    lassign $entry mean ports
    foreach port $ports {
      lassign $port port_name pin direction
      set deficit [hold_deficit $mean $pin $direction]
      if {$deficit ne "" && $deficit > 0} {
        dict set deficits [get_full_name $pin] [list $pin $direction $deficit $mean]
      }
    }
  }
  return $deficits
}

# Setup deficits at the slow corner: {endpoint launching cell} with the path's budget slack and the bound's slack
# The arrival that the budget counts is the launching register's output arrival, clock latency included, plus the
# path's delay from it. A path end lives only until the next timing query, so each path's figures are read before
# any pin's arrival (a pin's arrival read first crashed OpenROAD in the next path-end query).
proc setup_deficits {engines} {
  set deficits {}
  dict for {name entry} $engines {
    lassign $entry mean ports
    foreach port $ports {
      lassign $port port_name pin direction
      if {$direction ne "input"} continue
      set found {}
      foreach path [find_timing_paths -to $pin -path_delay max -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set start_arrival ""
        set end_arrival ""
        foreach point [get_property $path points] {
          if {[get_property $point pin] eq $start} {
            set start_arrival [get_property $point arrival]
          }
          set end_arrival [get_property $point arrival]
        }
        if {$start_arrival eq ""} {
          error "setup_deficits: the path to [get_full_name $pin] does not pass its startpoint"
        }
        lappend found [list $start [get_property $path slack] [expr {$end_arrival - $start_arrival}]]
      }
      foreach path $found {
        lassign $path start bound_slack delay
        set launch [tcl::mathfunc::max [get_property $start arrival_max_rise] [get_property $start arrival_max_fall]]
        if {![number $launch]} continue
        set budget_slack [expr {$mean + 3.5 - $::budget_margin - ($launch + $delay)}]
        if {$budget_slack < 0} {
          set cell [get_cells -of_objects $start]
          dict set deficits [list [get_full_name $pin] [get_full_name $cell]] \
            [list $pin $cell $budget_slack $bound_slack]
        }
      }
    }
  }
  return $deficits
}

proc report_deficits {name deficits} {
  set channel [open $::build/reports/$name.txt w]
  puts $channel "# [dict size $deficits] budget misses, ns beyond the budget less the margin of $::budget_margin ns"
  dict for {key entry} $deficits {
    puts $channel "$key [lrange $entry 1 end]"
  }
  close $channel
}

# The loads of an engine output that take a delay cell, in groups that share one: {{pins location_um}}
# The cell goes beside the loads, since an engine output can run a millimetre to them and a delay cell at the pin
# drove it over its capacitance limit (engine 2's eng_done to the control strip, 311 fF against 300 fF, in the
# first sign-off of run demod-r21). The cells drive only the loads' stubs; antenna diodes stay on the route, where
# they guard the delay cell's input. Loads within 60 um of their centroid share one cell, others take one each.
proc output_load_groups {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [iterm_pin $iterm] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {![llength $loads]} {
    error "output_load_groups: [get_full_name $pin] has no load but antenna diodes"
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  set spread [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)}}]]
  if {$spread <= 60} {
    return [list [list [lmap load $loads {lindex $load 0}] [list $cx $cy]]]
  }
  return [lmap load $loads {list [list [lindex $load 0]] [lrange $load 1 2]}]
}

# Place of a pin in database units
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Whether one candidate's key {beyond_reach offset distance} comes before another's
proc key_before {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# Read a database with one corner's libraries, the functional SDC and the ECO's extraction, ready for repairs
proc open_session {source corner} {
  read_db $::build/$source.odb
  apply_block_antenna_models
  read_libraries $corner
  read_constraints func final $corner
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers
  dict for {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A report of the misses alone (PART=measure): CORNER fast for hold, slow for setup, on SOURCE.odb (final.odb)
if {$part eq "measure"} {
  set corner $::env(CORNER)
  set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "final"}]
  open_session $source $corner
  set engines [engines $corner]
  if {$corner eq "slow"} {
    set deficits [setup_deficits $engines]
  } else {
    set deficits [hold_deficits $engines]
  }
  report_deficits budget_${corner}_$source $deficits
  progress "[dict size $deficits] budget misses at $corner on $source.odb (reports/budget_${corner}_$source.txt)"
  exit
}

if {$part eq "hold"} {
  open_session final fast
  report_corner_slack budget_hold_before
  snapshot
  remove_fillers
  # As in the repair stage's hold sessions (lock_placed_cells, flow/route_repair.tcl)
  lock_placed_cells
  global_route -start_incremental -allow_congestion
  check_gated_sram_clocks
  report_engine_partners fast
  repair_timing -hold -hold_margin $route_repair_hold_margin -match_cell_footprint -verbose
  unlock_placed_cells
  set engines [engines fast]
  set deficits [hold_deficits $engines]
  report_deficits budget_hold_misses $deficits
  progress "[dict size $deficits] engine ports miss their hold budget at fast by up to [format %.3f \
    [tcl::mathfunc::max 0 {*}[lmap entry [dict values $deficits] {lindex $entry 2}]]] ns (margin $budget_margin ns)"
  # Delay cells, one at a time and up to four a port, until the port meets its budget
  # An input takes its cell on its own branch of the net, beside the engine; an output's loads take theirs beside
  # them (output_load_groups), so that the engine still drives the route.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set left {}
  dict for {name entry} $deficits {
    lassign $entry pin direction deficit mean
    for {set step 0} {$step < 4 && $deficit > 0} {incr step} {
      if {$direction eq "input"} {
        set groups [list [list [list $pin] [lmap value [pin_location $pin] {expr {double($value) / $dbu}}]]]
      } else {
        set groups [output_load_groups $pin]
      }
      foreach group $groups {
        lassign $group loads location
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects [lindex $loads 0]] \
          -load_pins $loads -location $location -buffer_name budget_delay
        incr inserted
      }
      set deficit [hold_deficit $mean $pin $direction]
      if {$deficit eq ""} {
        error "$name untimed after its delay cell"
      }
    }
    if {$deficit > 0} {
      lappend left [format "%s %.3f" $name $deficit]
    }
  }
  progress "$inserted delay cells on [dict size $deficits] ports; [llength $left] still short: $left"
  legalize_and_release
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/budget_hold_congestion.rpt
  report_corner_slack budget_hold
  report_deficits budget_hold_left [hold_deficits $engines]
  save_checkpoint route_budget_hold
  exit
}

# The setup session: budget bounds at the slow corner, the slow corner's repairs, then the routes
open_session route_budget_hold slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_corner_slack budget_setup_before

# A bound of its own for each path that misses its budget, from its launching register to the engine input, that
# leaves the path the budget's slack: the SDC's bound of 3.5 ns plus the difference between the two slacks
set engines [engines slow]
set deficits [setup_deficits $engines]
report_deficits budget_setup_misses $deficits
dict for {key entry} $deficits {
  lassign $entry pin start budget_slack bound_slack
  set_max_delay -ignore_clock_latency [expr {3.5 + $budget_slack - $bound_slack}] -from $start -to $pin
}
set off {}
dict for {key entry} $deficits {
  lassign $entry pin start budget_slack bound_slack
  set path [find_timing_paths -from $start -to $pin -path_delay max]
  if {abs([get_property $path slack] - $budget_slack) > 0.005} {
    lappend off [format "%s %.3f against %.3f" $key [get_property $path slack] $budget_slack]
  }
}
if {[llength $off]} {
  error "budget bounds that read another slack than the budget's: $off"
}
progress "[dict size $deficits] paths into engine inputs miss their setup budget at slow by up to [format %.3f \
  [expr {-[tcl::mathfunc::min 0 {*}[lmap entry [dict values $deficits] {lindex $entry 2}]]}]] ns (margin\
  $budget_margin ns); each has a bound that reads as its budget"

snapshot
remove_fillers
global_route -start_incremental
buffer_slow_stages sg13g2_buf_8 0.5 [expr {[info exists route_eco_setup_margin] ? $route_eco_setup_margin : 0}]
set setup_args {}
if {[info exists route_repair_setup_args]} {
  set setup_args $route_repair_setup_args
}
if {[info exists route_eco_setup_margin]} {
  lappend setup_args -setup_margin $route_eco_setup_margin
}
if {[info exists route_repair_dont_use]} {
  set_dont_use $route_repair_dont_use
}
repair_timing -setup -match_cell_footprint -verbose {*}$setup_args
if {[info exists route_repair_dont_use]} {
  unset_dont_use $route_repair_dont_use
  set_dont_use $dont_use
}
repair_timing -hold -hold_margin $route_repair_hold_margin -match_cell_footprint -verbose
legalize_and_release
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/budget_route_congestion.rpt

# New nets across a bank row through the nearest gap, and corridors for detoured ones, as in the repair stage
# These lines repeat the final session's of flow/route_repair.tcl, whose every change reruns the repair stage; they
# go into one procedure with its next change.
set banks [crossbar_banks]
if {[llength $banks]} {
  lassign [buffer_bank_crossings $banks legalize_and_release $build/reports/budget_gap_congestion.rpt 1] \
    crossed moved left
  progress "$crossed new nets over a bank row, $moved buffer pairs at gaps, $left over a bank now"
  # A new net over a bank with all its pins on one side of the rows keeps to its side on L guides
  set rows [sram_rows]
  set guided {}
  dict for {name net} [guides_over_srams $banks [expr {20 * $dbu}] 1] {
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend sides [row_side $y $rows]
    }
    if {[llength [lsort -unique $sides]] == 1 && ![llength [$net getBTerms]]} {
      set_l_guides $net
      lappend guided $name
    }
  }
  progress "[llength $guided] new nets over a bank with L guides: $guided"
}
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getBTerms]]} continue
  if {[info exists guided] && [$net getName] in $guided} continue
  if {[driver_iterm $net] eq "" || ![detoured $net]} continue
  lassign [guide_detour $net] length span
  set_l_guides $net 1 1 1
  lappend detoured [format "%s (%.0f um of guides for %.0f um)" [$net getName] [expr {double($length) / $dbu}] \
    [expr {double($span) / $dbu}]]
}
progress "[llength $detoured] new nets detoured for congestion given L corridors: [join $detoured {, }]"

# Under the repair stage's name, so that the second route (flow/route_fix.tcl) takes the nets it leaves shorted
set markers [route_changed_nets route_repair]
write_final
extract_routes final
read_corner_spefs final slow
report_corner_slack budget_route
set deficits [setup_deficits [engines slow]]
report_deficits budget_setup_left $deficits
progress "[dict size $deficits] paths into engine inputs miss their setup budget at slow after the repair"

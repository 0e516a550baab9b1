# Repair on the routed database

set stage route_repair
set ::clock_tree_built 1
source flow/load.tcl

# Sessions: extract, hold with both corners, hold at the fast corner alone, then the slow corner's repairs and the
# routes. Extraction rewrites the wires that it reads, and the detailed router then refuses their off-grid ends at
# the SRAM pins (DRT-1010), so no session extracts before it routes.
# Hold is repaired first with the slow corner loaded beside the fast one, so that no delay cell takes setup slack
# that the slow corner needs: in run demod-r8, repaired at the fast corner alone, three delay cells (2.26 ns at
# slow) went onto the core reset's trunk, ahead of the engines' reset inputs, whose budget then missed by 0.887 ns.
# With both corners loaded reg_clk, a generated clock, carries the slow corner's latency at the fast one and shows
# hold misses of up to 1.8 ns that sign-off, one corner at a time, does not see, so hold to and from the clocks
# that the level names (cts_hold_skip_clocks) is left to the second session, with the fast corner alone.
# An ECO follows on the final database (eco_route, eco_hold, eco_final): detoured nets that the misses run through
# are routed again through corridors, and the last misses that sign-off reports are then repaired in the same
# way as before, hold with the shift mode's constraints at the fast corner, where scan_clk clocks every register and
# no generated clock stands in the way, then the slow corner's repairs in the functional mode and the routes. In
# run demod-r11 sign-off left hold misses in shift on AXI inputs to reg_clk registers that no session of the
# repair stage times, slew and capacitance on 24 pins, setup -0.061 ns at 4 endpoints and two clock nets over the
# fanout limit.
set part $::env(PART)
set eco [expr {$part in {eco_hold eco_final}}]

# Guides cut into pieces of at most max_gcells gcells before each detailed route of the session
# The router's guides-tiles iterations build each worker from the whole guide rectangles of the nets that a marker
# names, merged where they intersect (FlexDR::guideTilesFlow in the router's source), so a net with a long guide,
# a corridor or a global-route segment along the crossbar channel, gives a worker of that whole length, whose maze
# search runs alone. In run demod-r29 the final session's first such iteration ran one worker for 1 h 45 min (74
# markers to 17). A probe on the same database with every guide cut at ten gcells gave the same counts in the
# nine iterations before it, and took 8 min 33 s for that iteration (74 to 47) and about a minute for the next
# three. The pieces cover what the guides covered, so the corridors stay as they were.
proc split_long_guides {max_gcells} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set limit [expr {$max_gcells * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set before 0
  set after 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    incr before [llength $guides]
    set specs {}
    set long 0
    foreach guide $guides {
      set box [$guide getBox]
      lappend specs [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
      if {[$box dx] > $limit || [$box dy] > $limit} {
        set long 1
      }
    }
    if {!$long} {
      incr after [llength $guides]
      continue
    }
    $net clearGuides
    foreach spec $specs {
      lassign $spec layer via x0 y0 x1 y1 congested
      if {$x1 - $x0 >= $y1 - $y0} {
        for {set x $x0} {$x < $x1} {incr x $limit} {
          odb::dbGuide_create $net $layer $via [odb::new_Rect $x $y0 [expr {min($x + $limit, $x1)}] $y1] $congested
          incr after
        }
      } else {
        for {set y $y0} {$y < $y1} {incr y $limit} {
          odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y $x1 [expr {min($y + $limit, $y1)}]] $congested
          incr after
        }
      }
    }
  }
  progress "guides cut at $max_gcells gcells before the detailed route: $before guides became $after"
}
# Every detailed route of the session, the antenna rounds' among them (repair_routed_antennas, flow/load.tcl),
# takes its guides cut
proc route_on_cut_guides {max_gcells} {
  if {[llength [info commands ::detailed_route_on_guides]]} {
    return
  }
  rename ::detailed_route ::detailed_route_on_guides
  proc ::detailed_route {args} "split_long_guides $max_gcells; detailed_route_on_guides {*}\$args"
}
route_on_cut_guides 10

# Read the SDC on the extraction
# The SDC's at_mean_arrival gives every port delay the register nearest the mean clock arrival as its reference
# pin, so the SPEF is read before the SDC, as sign-off reads it, and again after it. Read before the SPEF, the SDC
# ranked the registers without wires: on the final database of run demod-r22 the shift session took list_mag[84],
# 0.059 ns early at fast against sign-off's register, and read -0.006 ns of hold on AXI inputs where sign-off read
# +0.054 ns.
proc read_constraints {mode spef corners} {
  read_corner_spefs $spef $corners
  read_sdc constraints/${::level}_$mode.sdc
  set_wire_estimates
  read_corner_spefs $spef $corners
}

if {$part eq "extract"} {
  read_db $build/routed.odb
  read_libraries {slow}
  extract_routes routed
  exit
}

# Route the nets that have no wire in detail, repair what they break of the antenna rules in at most three rounds,
# fill the rows again and return the markers left; the router's report is reports/NAME_drc.rpt and the antenna
# check's reports/NAME_antennas.txt. Without -allow_congestion the diodes' incremental global route stopped on the
# congested guides (DRT-0352), and one round left 9 nets over the ratio (run demod-r5).
proc route_changed_nets {name} {
  set report $::build/reports/${name}_drc.rpt
  set route_args {}
  if {[info exists ::detail_route_iterations]} {
    lappend route_args -droute_end_iter $::detail_route_iterations
  }
  detailed_route -output_drc $report -verbose 1 {*}$route_args
  repair_routed_antennas $report $route_args -allow_congestion
  tee -file $::build/reports/${name}_antennas.txt {
    check_antennas
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set markers [count_markers $report]
  progress "$markers routing markers"
  return $markers
}

# The ECO's first session: new routes for the detoured nets that sign-off's misses run through
# On the final database of run demod-r14 (sign-off's slow parasitics) every slew and capacitance miss was a net
# across a bank row that the router had taken round the row's end or through a far gap, for want of room in the
# near one (ret_data[100]'s D: 0.70 pF of wire for a span of 370 um, its guides out to the core's left edge), and
# six tree nets were detoured so, among them bank 2's SRAM clock (1.73 mm of guides for 348 um, 0.42 ns of slew
# at the gap buffer) and the correlator's branch to bcast_valid[3] (2.64 mm for 915 um). Each detoured clock net,
# each detoured net with a pin over the slew or capacitance limit and each detoured net on a path within the setup
# margin at slow gets an L or Z corridor through the nearest gap (set_l_guides, flow/load.tcl) and is routed again
# in detail; the sessions after it repair on the new routes' extraction.
if {$part eq "eco_route"} {
  read_db $build/final.odb
  apply_block_antenna_models
  read_libraries {slow}
  read_constraints func final slow
  set_routing_layers -signal $signal_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  report_corner_slack route_eco_route_before
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set candidates [$net getName] [list $net clock]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    # The report names a pin INSTANCE/PORT, or a port alone. An instance's brackets are part of its name and are
    # escaped for the pattern, but a macro's bus bit matches only unescaped: the ECO of run demod-r24 stopped here
    # on u_sample_buffer.u_sram.u_macro/A_BIST_DIN[16].
    set cut [string last / $name]
    if {$cut < 0} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
    } else {
      set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
      set port [string range $name [expr {$cut + 1}] end]
      set pin [get_pins -quiet $instance/[string map {[ \\[ ] \\]} $port]]
      if {![llength $pin]} {
        set pin [get_pins -quiet $instance/$port]
      }
    }
    if {[llength $pin] != 1} {
      error "eco_route: no pin $name"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set candidates [$net getName] [list $net electrical]
  }
  set margin [expr {[info exists route_eco_setup_margin] ? $route_eco_setup_margin : 0}]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [get_property $path points] {
      set pin [get_property $pin pin]
      if {[get_property $pin is_port]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set net [sta::sta_to_db_net $net]
      if {![dict exists $candidates [$net getName]]} {
        dict set candidates [$net getName] [list $net setup]
      }
    }
  }
  set guided {}
  set counts {}
  dict for {name entry} $candidates {
    lassign $entry net reason
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] || [driver_iterm $net] eq ""} continue
    if {![detoured $net]} continue
    lassign [guide_detour $net] length span
    set_l_guides $net 1 1 1
    dict incr counts $reason
    lappend guided [format "%s (%s, %.0f um of guides for %.0f um)" $name $reason [expr {double($length) / $dbu}] \
      [expr {double($span) / $dbu}]]
  }
  progress "[llength $guided] detoured nets given corridors through the gaps ($counts): [join $guided {, }]"
  if {![llength $guided]} {
    progress "no net to route again; final.* stay"
    exit
  }
  remove_fillers
  # The route starts from the repair stage's final database, which can carry markers that its second route left
  # (run demod-r18: 23 Metal5 shorts in the south control strip). The session's own route works on those too, and
  # what it leaves goes to the second route after the ECO (flow/route_fix.tcl); sign-off counts what remains. It
  # stopped here on any marker until run demod-r18, so that make's rule ended without an ECO.
  set markers [route_changed_nets route_eco_route]
  progress "$markers routing markers left (reports/route_eco_route_drc.rpt)"
  write_final
  extract_routes final
  read_corner_spefs final slow
  report_corner_slack route_eco_route
  exit
}

# Lock every placed cell for a hold repair on the routed database, and release them before the legalization
# repair_timing -hold legalizes the whole block between its iterations. On demod-r27's routed database the first
# hold session inserted 288 delay buffers and those legalizations moved 1,109 cells that the repair had not touched
# (tie cells up to 42 um), so that 2,263 nets had to be routed again; with the final session's changes the
# incremental detailed route then started from 19,443 violations, most of them in the crossbar channel, and took
# 30 iterations and 2 h 32 min. Locked, the same session inserted the same buffers with the same hold slack and
# changed 286 cells and 570 nets. The locks come off before legalize_and_release, which locks what is unchanged.
proc lock_placed_cells {} {
  set ::locked_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells [$inst getName]
    }
  }
}
proc unlock_placed_cells {} {
  set block [ord::get_db_block]
  foreach name $::locked_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  unset ::locked_cells
}

if {$part in {hold hold_fast eco_hold}} {
  set mode func
  set spef routed
  if {$part eq "hold"} {
    set corners {slow fast}
    set source routed
    set target route_repair_hold_corners
    set report route_repair_corners
  } elseif {$part eq "eco_hold"} {
    # Time shift hold at fast alone. With both corners loaded, at_mean_arrival takes one reference register for
    # both, where sign-off takes the nearest at each corner: on the second route's database of run demod-r18 the
    # two-corner session read -0.146 ns at fast, and sign-off and the fast corner alone -0.160 ns. Shift setup has
    # over 17 ns at slow, so the slow corner guarded nothing here, and sign-off's shift hold at slow has stood
    # 0.059 ns or more above its figure at fast from demod-r18 to demod-r22.
    set corners {fast}
    set source final
    set spef final
    set mode shift
    set target route_eco_hold
    set report route_eco_corners
  } else {
    set corners {fast}
    set source route_repair_hold_corners
    set target route_repair_hold
    set report route_repair_fast
  }
  read_db $build/$source.odb
  read_libraries $corners
  read_constraints $mode $spef $corners
  if {[llength $corners] > 1} {
    if {$mode eq "func" && [info exists cts_hold_skip_clocks]} {
      set_false_path -hold -to [get_clocks $cts_hold_skip_clocks]
      set_false_path -hold -from [get_clocks $cts_hold_skip_clocks]
      progress "hold to and from $cts_hold_skip_clocks left to the session with the fast corner alone"
    }
  }
  set_dont_use $dont_use
  report_corner_slack ${report}_before
  set_routing_layers -signal $signal_layers
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  snapshot
  remove_fillers
  lock_placed_cells
  # Without -allow_congestion the global route inside the locked repair stopped on the channel's overflow (GRT-0232)
  global_route -start_incremental -allow_congestion
  set margin $route_repair_hold_margin
  if {$part eq "eco_hold" && [info exists route_eco_hold_margin]} {
    set margin $route_eco_hold_margin
  }
  repair_timing -hold -hold_margin $margin -match_cell_footprint -verbose
  unlock_placed_cells
  legalize_and_release
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${target}_congestion.rpt
  report_corner_slack $report
  save_checkpoint $target
  exit
}

# A strong buffer beside each weak driver of a long routed wire on a path that misses setup
# The setup repair on the routed database sizes cells but adds no buffer (route_repair_setup_args), since a new net
# has no extracted wire, and where the router took a net round an SRAM no size of its driver is enough: after the ECO of
# run demod-r20 the rotator's net _19979_ ran from the bank channel round bank 6 to the south strip (0.22 pF for a
# span of 269 um) behind a sg13g2_nor2_2 at 1.13 ns, and setup missed by 0.177 ns at slow. Each path within the
# margin gets a buffer beside the driver of its stage with the slowest output edge over slew_limit; the buffer
# then drives the routed net and the driver keeps a short net to it (as buffer_weak_drivers, flow/load.tcl). Up
# to five rounds, until no such path has such a stage.
proc buffer_slow_stages {buffer slew_limit margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered {}
  # Drivers buffered already: the net that a driver keeps to its new buffer still carries the routed wire's
  # extracted parasitics until the next extraction, so its edge reads as slow as before (on demod-r20's database
  # the first version of this stage put five buffers in a row behind one sg13g2_buf_2)
  set done {}
  for {set round 1} {$round <= 5} {incr round} {
    set nets {}
    # Each path's pins first, since a path end lives only until the next timing query
    set paths [lmap path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin] {lmap point [get_property $path points] {get_property $point pin}}]
    foreach pins $paths {
      set worst ""
      set worst_slew $slew_limit
      foreach pin $pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew <= $worst_slew} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [string match ${buffer}* [[$inst getMaster] getName]]} continue
        if {[dict exists $done [$inst getName]]} continue
        set worst [list $net $db_net $inst]
        set worst_slew $slew
      }
      if {$worst ne ""} {
        dict set nets [get_full_name [lindex $worst 0]] [linsert $worst end $worst_slew]
      }
    }
    if {![dict size $nets]} break
    dict for {name entry} $nets {
      lassign $entry net db_net inst slew
      set driver [driver_iterm $db_net]
      set loads [lmap iterm [$db_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$driver eq "" || ![llength $loads]} continue
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell $buffer -net $net -load_pins [iterm_pins $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slow_stage
      inserted_driver $inst [lindex $loads 0]
      dict set done [$inst getName] 1
      lappend buffered [format "%s (%s, %.3f ns)" $name [[$inst getMaster] getName] $slew]
    }
  }
  progress "[llength $buffered] nets on paths within $margin ns of setup given a $buffer beside their driver:\
    [join $buffered {, }]"
}

# Delay the clock of port registers that the tree clocks early
# Port budgets count from the registers' mean clock arrival (the SDC's at_mean_arrival), so a port register clocked
# early loses as much of its port path's setup margin (sample counter flops 0.57 ns ahead of the mean on the tree of
# run demod-r6). Each register on a port path of clk more than limit ns ahead of the mean gets buffers on its clock
# pin, one at a time and shared with the early port registers of its leaf net, until the earliest of them lies
# within half of that. The mean is the one that the SDC's helper measures.
proc balance_port_registers {limit} {
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "balance_port_registers: one corner expected, got [dict keys $means]"
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[regexp {^(clk|rst_n|reg_rst_n|scan_en|test_mode|s_axi_.*)$} [get_full_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  set ends [concat \
    [lmap path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}] \
    [lmap path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {get_property $path startpoint}]]
  foreach pin $ends {
    # Flops only: a clock gate has a clock pin too, and delaying it delays its whole branch
    # By the database's pins: a pattern of the cell's name matches nothing where it holds bus brackets
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm ne "NULL" && [$inst findITerm D] ne "NULL"} {
      set clock_pin [iterm_pin $clock_iterm]
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set groups {}
  dict for {name pin} $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $mean - $limit} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set buffers 0
  dict for {net group} $groups {
    set before [tcl::mathfunc::min {*}[lmap pin $group {get_property $pin arrival_max_rise}]]
    set earliest $before
    for {set step 0} {$step < 10 && $earliest < $mean - $limit / 2} {incr step} {
      set net [get_nets -of_objects [lindex $group 0]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $group -buffer_name port_clock_delay
      set clock_net [[sta::sta_to_db_pin [lindex $group 0]] getNet]
      $clock_net setSigType CLOCK
      incr buffers
      set earliest [tcl::mathfunc::min {*}[lmap pin $group {get_property $pin arrival_max_rise}]]
    }
    progress [format "%d port registers on %s from %.3f to %.3f ns against a mean of %.3f" [llength $group] \
      [get_full_name [get_nets -of_objects [lindex $group 0]]] $before $earliest $mean]
  }
  progress "$buffers buffers delay the clock of [dict size $pins] port registers' early ones ([dict size $groups] leaf nets)"
}

# The final session: the slow corner's repairs, then the routes
read_db $build/[expr {$eco ? "route_eco_hold" : "route_repair_hold"}].odb
apply_block_antenna_models
read_libraries {slow}
read_constraints func [expr {$eco ? "final" : "routed"}] slow
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
report_corner_slack route_repair_slow_before

global_route -start_incremental
snapshot
# Clock nets over the kit's fanout limit (flow/load.tcl); the clock balancing below is the repair stage's alone
if {$eco} {
  split_clock_fanout 8 sg13g2_buf_16
} else {
  # Port registers more than 0.25 ns ahead of the mean, against sign-off's bound of 0.5 ns for a block with macros
  balance_port_registers 0.25
}
# Clock the SRAMs with the registers on the extracted routes
# The tree balances them on placement estimates. In run demod-r7 the route of the clock root's net, laid round the
# bank channel (0.51 pF and 2.2 kohm of wire for a span of 764 um), put the macro tree 0.58 ns behind the register
# tree at slow, and the SRAMs took their clock 1.2 ns after the registers that capture their read data.
# A pin moves only for a gain of a step buffer's delay or more (0.06 ns), since each move reroutes clock nets.
if {!$eco && [info exists balance_sram_clocks] && $balance_sram_clocks} {
  lassign [::clock_arrival::measure clk] name pins means
  balance_sram_clock_pins [sta::time_sta_ui [lindex [dict values $means] 0]] sg13g2_buf_16 0 0.06
  check_gated_sram_clocks
}
# Nets that the repair creates have no extracted parasitics, and the resizer counts only their pins. A level can
# keep weak cells out of repair_design, so that a new buffer can drive the route it gets, and keep setup repair to
# moves that make no new net (route_repair_setup_args).
# Weak drivers of long routed wires on the paths that miss setup, each with a strong buffer beside it, before
# repair_design buffers the nets on its own wire model. After the detailed route of run demod-r27 the worst paths
# at slow ran through such stages: a sg13g2_nand4_1 of the readout lane's multiplexer below bank 1 drove 0.52 pF
# round the bank row to ro_data[15] above it (7.0 ns, -2.576 ns of setup), a sg13g2_nand2_1 0.60 pF to
# ret_data[28] (3.9 ns, -0.729 ns), a sg13g2_buf_1 0.91 pF to bank 6's read_addr[2] (3.3 ns) and a sg13g2_nand2_1
# of the rotator 0.29 pF (2.0 ns, -1.290 ns); this session's repair_design and sizing left -1.605 ns on the first.
# The budget stage gives the same buffer to what is left after the ECO.
if {!$eco} {
  buffer_slow_stages sg13g2_buf_8 0.5 [expr {[info exists route_eco_setup_margin] ? $route_eco_setup_margin : 0}]
}
if {[info exists route_repair_dont_use]} {
  set_dont_use $route_repair_dont_use
}
# repair_design finds its misses in the extracted parasitics but sizes and buffers each net on its own wire model.
# A level can scale that model for this repair (route_repair_wire_scale {R C}, on the platform's signal figures),
# so that the nets it repairs are buffered for the wire that the router laid; the model goes back afterwards.
if {[info exists route_repair_wire_scale]} {
  set placement_wire_scale_kept [expr {[info exists placement_wire_scale] ? $placement_wire_scale : {1 1}}]
  set placement_wire_scale $route_repair_wire_scale
  set_wire_estimates
}
repair_design -match_cell_footprint {*}$repair_design_margins
if {[info exists route_repair_wire_scale]} {
  set placement_wire_scale $placement_wire_scale_kept
  set_wire_estimates
}
set setup_args {}
if {[info exists route_repair_setup_args]} {
  set setup_args $route_repair_setup_args
}
if {$eco && [info exists route_eco_setup_margin]} {
  lappend setup_args -setup_margin $route_eco_setup_margin
}
repair_timing -setup -match_cell_footprint -verbose {*}$setup_args
if {[info exists route_repair_dont_use]} {
  unset_dont_use $route_repair_dont_use
  set_dont_use $dont_use
}
repair_timing -hold -hold_margin $route_repair_hold_margin -match_cell_footprint -verbose
if {$eco} {
  buffer_weak_drivers sg13g2_buf_8
}
legalize_and_release

# Route again, from the global route up, the nets that the detailed-route stage left with markers
# Their guides led them where the detailed router found no legal way, as for one net that the global router took
# through the Metal4 obstruction near the edge of a bank in run demod-r6. Reconnecting a pin makes the incremental
# global route take the net afresh.
set marked {}
if {!$eco && [file exists $build/reports/detail_route_drc.rpt]} {
  set channel [open $build/reports/detail_route_drc.rpt]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {$name ni {VDD VSS} && $name ni $marked} {
      lappend marked $name
    }
  }
  close $channel
}
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
progress "[llength $marked] nets with markers after detailed routing routed again: $marked"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/route_repair_congestion.rpt
# Take the new nets that cross a bank row through the nearest gap, as the global-route stage does (flow/load.tcl)
set banks [crossbar_banks]
if {[llength $banks]} {
  lassign [buffer_bank_crossings $banks legalize_and_release $build/reports/route_repair_gap_congestion.rpt 1] \
    crossed moved left
  progress "$crossed new nets over a bank row, $moved buffer pairs at gaps, $left over a bank now"
  # A new net over a bank with all its pins on one side of the rows went there for congestion: in run demod-r9,
  # 27 nets of the channel and the engines' band. Each gets L guides (flow/load.tcl), which keep it on its side.
  set rows [sram_rows]
  set guided {}
  set open {}
  dict for {name net} [guides_over_srams $banks [expr {20 * [$block getDbUnitsPerMicron]}] 1] {
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend sides [row_side $y $rows]
    }
    if {[llength [lsort -unique $sides]] == 1 && ![llength [$net getBTerms]]} {
      set_l_guides $net
      lappend guided $name
    } else {
      lappend open $name
    }
  }
  progress "[llength $guided] nets over a bank with L guides: $guided; [llength $open] left across a row: $open"
}
# A new net whose guides run over twice its pins' half perimeter and 200 um more detoured for congestion: in run
# demod-r10 the repair's buffers on the engines' configuration inputs drove nets of 800 um spans that the
# incremental route took up through the bank gaps and back (241 guides each), with 1.31 to 1.35 pF of routed wire
# and the worst setup slack at slow, -1.840 ns. Each such net gets an L corridor three gcells wide on Metal2 to
# Metal5 (flow/load.tcl), where the detailed router, which can move the routes beside it, finds its way; a load
# across a bank row takes a Z through the nearest gap.
set dbu [$block getDbUnitsPerMicron]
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

# Route the changed nets in detail, repair what they break of the antenna rules and fill the rows again
route_changed_nets route_repair

write_final

# Time on the extracted routes after the repair, at the slow corner
extract_routes final
read_corner_spefs final slow
report_corner_slack route_repair
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $build/reports/route_repair_worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/reports/route_repair_hold_worst.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/route_repair_electrical.txt
sta::redirect_string_begin
report_design_area
progress [string trim [sta::redirect_string_end]]

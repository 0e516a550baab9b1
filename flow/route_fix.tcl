# Second route of the nets that the repair stage left shorted and, in the flow's last session (PART=eco), repair of
# the nets over the slew or capacitance limit

# The incremental global route of the repair stage took one net of run demod-r6 twice through the Metal4
# obstruction near the edge of a bank, where the detailed router could only short it to the SRAM's supply pins.
# Each such net gets new guides, one L for each of its loads (set_l_guides, flow/load.tcl). The detailed router
# then routes it alone, and the final files and their extraction are written again. In run demod-r8 the net was a
# multi-load one (24 Metal4 shorts with VDD at the edge of an obstruction).
# The L is a corridor three gcells wide on Metal2 to Metal5 that crosses a bank row in the nearest gap, as the
# repair stage's corridors are. A plain L on Metal2 and Metal3 crosses a row wherever the driver stands: in run
# demod-r18 it took engine 3's lane_data[7] from the channel straight down over bank 5, and the second route
# left 18 Metal4 shorts with the SRAM's VSS pins there (23 markers, against the 18 it was given).
set stage route_fix
set ::clock_tree_built 1
source flow/load.tcl
set electrical [expr {[info exists ::env(PART)] && $::env(PART) eq "eco"}]

# Every SRAM a row
# The corridors cross the rows that several SRAMs share (sram_rows, flow/load.tcl), and a symbol buffer stands
# alone in its span, so an L could run over one: in run demod-r20 the repair stage's net16766 ran from above the
# upper symbol buffer to a buffer in the symbol channel below it, and both the repair stage's route and the plain
# corridor took it over the SRAM (28 Metal5 shorts, then 12 on Metal4 and Metal5 with the SRAM's supply pins and
# obstruction). Here each SRAM's own span counts as a row too, whose gaps are the spans between the blocks that
# reach into it.
rename sram_rows shared_sram_rows
proc sram_rows {} {
  set rows [shared_sram_rows]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set span [list [$box yMin] [$box yMax]]
    if {$span ni $rows} {
      lappend rows $span
    }
  }
  return [lsort -integer -index 0 $rows]
}
read_db $build/final.odb
apply_block_antenna_models
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $signal_layers

set marked {}
set channel [open $build/reports/route_repair_drc.rpt]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  if {$name ni {VDD VSS} && $name ni $marked} {
    lappend marked $name
  }
}
close $channel
foreach name $marked {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} {
    error "$name: a second route takes one driver and its loads, and no port"
  }
}
progress "[llength $marked] nets with routing markers after the previous stage: $marked"

# Slew and capacitance
# Each antenna round routes the nets that take a new diode again from the global route up, with congestion allowed
# (repair_routed_antennas, flow/load.tcl), and no stage extracts that route before the next stage starts from it, so
# a net routed so can reach the GDS as a detour several times its span. The last session reads every pin against
# the limits on the budget stage's extraction at the slow corner, which has the largest capacitance (C x 1.12) and
# the slowest edges under limits that are the same at every corner (the kit's default_max_capacitance 0.3 pF and
# default_max_transition 2.5074 ns). A net over a limit whose guides are a detour (detoured, flow/load.tcl) is
# routed again in an L or Z corridor through the nearest gap, as the ECO routes detoured nets; any other net that a
# cell drives gets a sg13g2_buf_8 beside its driver for all its loads. A net that the session's own antenna round
# gives a diode and routes into a detour takes a corridor too. A session cannot extract and then route (the
# extraction rewrites the wires at the SRAM pins, flow/route_repair.tcl), so the repair is one round; the pins still
# over a limit on the session's own extraction are written to reports/route_fix_electrical.txt and printed, and
# sign-off judges them.

# Pins over the slew or capacitance limit in a violators' report, as a dict of net name to {net pins timing_net}
# Every line that marks a violation must name a pin or port that the design has, or the session stops.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses [dict create]
  foreach line [split $text "\n"] {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "electrical_misses: unread line '$line'"
    }
    # A pin INSTANCE/PORT or a port alone, with the escapes that the instances' bus brackets carry, or a macro's bus
    # bit without them (flow/route_repair.tcl)
    set cut [string last / $name]
    if {$cut < 0} {
      # A port's net, which no repair here takes (it is left as it is below)
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "electrical_misses: no port $name on a net"
      }
      set db_net [$bterm getNet]
      set net ""
    } else {
      set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
      set port [string range $name [expr {$cut + 1}] end]
      set pin [get_pins -quiet $instance/[string map {[ \\[ ] \\]} $port]]
      if {![llength $pin]} {
        set pin [get_pins -quiet $instance/$port]
      }
      if {[llength $pin] != 1} {
        error "electrical_misses: no pin $name"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        error "electrical_misses: $name is on no net"
      }
      set db_net [sta::sta_to_db_net $net]
    }
    set key [$db_net getName]
    set pins [expr {[dict exists $misses $key] ? [lindex [dict get $misses $key] 1] : {}}]
    if {$name ni $pins} {
      lappend pins $name
    }
    dict set misses $key [list $db_net $pins $net]
  }
  return $misses
}

# The slow corner's constraints on an extraction, SPEF before and after the SDC as the repair stage reads them
proc read_slow_extraction {name} {
  read_corner_spefs $name slow
  read_sdc constraints/${::level}_func.sdc
  set_wire_estimates
  read_corner_spefs $name slow
}

set guided {}
set buffered {}
set buffer_nets {}
set left {}
set refill 0
if {$electrical} {
  read_libraries {slow}
  read_slow_extraction final
  report_corner_slack route_fix_before
  set misses [electrical_misses]
  progress "[dict size $misses] nets over the slew or capacitance limit at slow on the previous stage's extraction:\
    [join [dict keys $misses] {, }]"
  if {[dict size $misses] || [llength $marked]} {
    # The rows are filled again after the routes, so that the buffers and the antenna rounds' diodes find room
    remove_fillers
    set refill 1
  }
  set weak {}
  dict for {name entry} $misses {
    lassign $entry net pins timing_net
    set driver [driver_iterm $net]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] || $driver eq ""} {
      lappend left "$name (no cell drives it alone)"
    } elseif {[detoured $net]} {
      lassign [guide_detour $net] length span
      set dbu [$block getDbUnitsPerMicron]
      lappend guided [format "%s (%.0f um of guides for %.0f um)" $name [expr {double($length) / $dbu}] \
        [expr {double($span) / $dbu}]]
      if {$name ni $marked} {
        lappend marked $name
      }
    } elseif {[[[$driver getInst] getMaster] isBlock] || [$net getSigType] eq "CLOCK"} {
      lappend left "$name (driven by a block or a clock net)"
    } else {
      lappend weak [list $net $timing_net]
    }
  }
  if {[llength $weak]} {
    global_route -start_incremental
    snapshot
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $weak {
      lassign $entry net timing_net
      set driver [driver_iterm $net]
      set inst [$driver getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net $timing_net -load_pins [iterm_pins $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name electrical
      set buffer [inserted_driver $inst [lindex $loads 0]]
      lappend buffered "[$net getName] ([[$inst getMaster] getName], [llength $loads] loads)"
      lappend buffer_nets $net [[$buffer findITerm X] getNet]
    }
    legalize_and_release
    global_route -end_incremental -allow_congestion
    # The new nets' global route allows congestion too; a detour takes a corridor
    foreach net $buffer_nets {
      if {[detoured $net] && [$net getName] ni $marked} {
        lappend marked [$net getName]
      }
    }
  }
  progress "[llength $guided] detoured nets given corridors through the gaps: [join $guided {, }]"
  progress "[llength $buffered] nets given a sg13g2_buf_8 beside their driver: [join $buffered {, }]"
  progress "[llength $left] nets left as they are: [join $left {, }]"
}

if {![llength $marked] && ![llength $buffered]} {
  progress "no net to route again; final.* stay"
  exit
}

foreach name $marked {
  set_l_guides [$block findNet $name] 1 1 1
}
progress "[llength $marked] nets with new guides: $marked"

set report $build/reports/route_fix_drc.rpt
detailed_route -output_drc $report -verbose 1 -droute_end_iter $detail_route_iterations
if {$electrical} {
  # What the new routes break of the antenna rules, as the other sessions repair it; a net that a new diode's route
  # took round a detour gets a corridor and one more route
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set diodes [$inst getName] 1
    }
  }
  repair_routed_antennas $report [list -droute_end_iter $detail_route_iterations] -allow_congestion
  set detours {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $diodes [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getName] in $detours || [llength [$net getBTerms]] || [driver_iterm $net] eq ""
        || ![detoured $net]} continue
    set_l_guides $net 1 1 1
    lappend detours [$net getName]
  }
  progress "[llength $detours] nets that took a new diode and a detour given corridors: $detours"
  if {[llength $detours]} {
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $detail_route_iterations
  }
}
if {$refill} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
set markers [count_markers $report]
progress "$markers routing markers"
tee -file $build/reports/route_fix_antennas.txt {
  check_antennas
}

write_final

# Extract the final routes for the hand-off SPEF, after the files are written
extract_routes final
if {$electrical} {
  read_corner_spefs final slow
  report_corner_slack route_fix
  report_check_types -max_slew -max_capacitance -violators > $build/reports/route_fix_electrical.txt
  set misses [electrical_misses]
  progress "[dict size $misses] nets over the slew or capacitance limit at slow on this session's extraction\
    (reports/route_fix_electrical.txt): [join [dict keys $misses] {, }]"
}

# OpenROAD session setup

source flow/config.tcl
source flow/$level/settings.tcl
set_thread_count $threads
file mkdir $build/reports

# Read Liberty for one corner, or for several as separate scenes
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene [cell_lib $corner]
    foreach macro [lsort -unique [dict values $::sram_macros]] {
      read_liberty {*}$scene [macro_lib $macro $corner]
    }
    dict for {block block_level} $::hardened {
      read_liberty {*}$scene build/$block_level/views/${block}_$corner.lib
    }
  }
}

# Antenna gate and diffusion areas of each MACRO/PIN in a LEF, the largest where a pin gives several layers
proc lef_antenna_areas {path} {
  set areas {}
  set macro ""
  set pin ""
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1]; set pin "" }
      PIN { set pin [lindex $words 1] }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        if {$macro eq "" || $pin eq ""} continue
        set key $macro/$pin
        if {![dict exists $areas $key]} {
          dict set areas $key {0.0 0.0}
        }
        lassign [dict get $areas $key] gate diff
        set value [lindex $words 1]
        if {[lindex $words 0] eq "ANTENNAGATEAREA"} {
          set gate [expr {max($gate, $value)}]
        } else {
          set diff [expr {max($diff, $value)}]
        }
        dict set areas $key [list $gate $diff]
      }
    }
  }
  close $channel
  return $areas
}

# Give the hardened blocks' masters the antenna figures of their abstracts
# A database floorplanned on an abstract without them keeps masters without them; the figures are copied onto a
# master that has none on any pin, so the step does nothing on a master read from an abstract that has them.
proc apply_block_antenna_models {} {
  dict for {block block_level} $::hardened {
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} continue
    set modelled 0
    foreach mterm [$master getMTerms] {
      if {[$mterm hasDefaultAntennaModel]} {
        set modelled 1
      }
    }
    if {$modelled} continue
    set pins 0
    dict for {key areas} [lef_antenna_areas build/$block_level/views/$block.lef] {
      lassign [split $key /] macro pin
      if {$macro ne $block} continue
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "apply_block_antenna_models: no pin $pin on $block"
      }
      lassign $areas gate diff
      if {$gate > 0} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $gate
      }
      if {$diff > 0} {
        $mterm addDiffAreaEntry $diff
      }
      incr pins
    }
    progress "antenna figures from the abstract on $pins pins of $block"
  }
}

# Open a stage's checkpoint with its timing views, constraints and wire parasitics
proc load_checkpoint {stage {corners slow} {mode func}} {
  read_db $::build/$stage.odb
  apply_block_antenna_models
  read_libraries $corners
  read_sdc constraints/${::level}_$mode.sdc
  set_wire_estimates
}

# Margins that a level gives repair_design on the limits of slew and capacitance
if {![info exists repair_design_margins]} {
  set repair_design_margins {}
}

# Wire resistance and capacitance for the estimates, the platform's figures scaled where the level asks
# A level's placement_wire_scale {R C} multiplies the signal wire figures that placement estimates use. Clock wires
# and the layer figures of global-route estimates keep the platform's.
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
  if {![info exists ::placement_wire_scale]} {
    return
  }
  set channel [open $::platform/setRC.tcl]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> r c]} {
    error "no signal wire figures in $::platform/setRC.tcl"
  }
  lassign $::placement_wire_scale r_scale c_scale
  set_wire_rc -signal -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
}

proc save_checkpoint {stage} {
  write_db $::build/$stage.odb
}
# The final database, DEF and netlist of a level
proc write_final {} {
  save_checkpoint final
  write_def $::build/final.def
  write_verilog $::build/final.v
  progress "wrote $::build/final.odb, final.def and final.v"
}

# Markers in a detailed router's report; none where the router wrote no report
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Print a progress line that the make log shows
proc progress {text} {
  puts "$::stage: $text"
}

# Timing pins of database pins, by exact name
# get_pins takes its arguments as patterns, and given a list of names whose cells carry escaped bus brackets
# (ret_data\[100\]$_DFF_P_/D) it matched nothing, with only a warning (STA-0363): the tree stage of run demod-r10
# lost 33 of its gap and wire buffers so (RSZ-3015, no loads), among them the links to three engines' clk pins and
# two SRAMs' clock pins, and the ECO of run demod-r14 left its buffers beside weak drivers without loads. A pin
# that has no timing pin stops the session.
proc iterm_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no timing pin $name"
  }
  return $pin
}
proc iterm_pins {iterms} {
  return [lmap iterm $iterms {iterm_pin $iterm}]
}
# The cell that an insert_buffer made: the driver of the first load pin, which must not be the net's old driver
proc inserted_driver {old_driver load} {
  set inst [driver_of $load]
  if {$inst eq $old_driver} {
    error "insert_buffer put no buffer before [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  return $inst
}

# Extract the routed database as sign-off does
# Sign-off extracts with the kit's rules and the technology LEF's cut resistances, and takes the slow corner's max
# RC and the fast corner's min RC as the nominal capacitance times 1.12 and 0.88 (the C_UNIT of its SPEF files in
# run demod-r14). The database keeps the cut resistances of the platform's setRC.tcl from the floorplan, 2 ohm a
# Via1 to Via4 cut against the LEF's 20, so the flow's extraction had read the routes faster than sign-off: +0.030
# against -0.063 ns of setup at slow on the final database of run demod-r13. extract_routes writes NAME.spef at
# nominal and NAME_CORNER.spef for each corner that extraction_c_scale scales; corner_spef names the file that a
# corner takes, and read_corner_spefs reads it for one corner or for each of several.
proc lef_cut_resistances {path} {
  set found {}
  set layer ""
  set cut 0
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE { if {$layer ne "" && $cut} { dict set found $layer [lindex $words 1] } }
      END { set layer ""; set cut 0 }
    }
  }
  close $channel
  if {![dict size $found]} {
    error "no cut resistance in $path"
  }
  return $found
}
proc extract_routes {name} {
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} [lef_cut_resistances $::tech_lef] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      error "extract_routes: no layer $layer in the database"
    }
    $found setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::build/$name.spef
  dict for {corner scale} $::extraction_c_scale {
    set channel [open $::build/$name.spef]
    set text [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
      error "extract_routes: no C_UNIT 1 PF line in $::build/$name.spef"
    }
    set channel [open $::build/${name}_$corner.spef w]
    puts -nonewline $channel $text
    close $channel
  }
  progress "extracted to $::build/$name.spef, with [join [lmap {corner scale} $::extraction_c_scale {format "%s (C x %s)" ${name}_$corner.spef $scale}] {, }]"
}
proc corner_spef {name corner} {
  return [expr {[dict exists $::extraction_c_scale $corner] ? "$::build/${name}_$corner.spef" : "$::build/$name.spef"}]
}
# One corner loaded, or each of several as its scene
proc read_corner_spefs {name corners} {
  if {[llength $corners] == 1} {
    read_spef [corner_spef $name [lindex $corners 0]]
    return
  }
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $name $corner]
  }
}

# Standard cell area in um2, with every flop counted as its scan twin
proc cell_area_with_scan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $::scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Tracks on the cell grid, which the platform's tracks miss
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::site_width -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Block pins of the named buses, each from bit 0 up
proc bus_pins {buses} {
  set pins {}
  foreach bus $buses {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus || [string first "$bus\[" $name] == 0} {
        lappend bits $name
      }
    }
    if {![llength $bits]} {
      error "no port $bus"
    }
    lappend pins {*}[lsort -dictionary $bits]
  }
  return $pins
}

# Worst setup and hold slack and setup TNS in ns for each loaded corner, written to a stage's report
proc report_corner_slack {name} {
  set figures {}
  foreach scene [get_scenes] {
    dict set figures ${scene}_setup_wns [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    dict set figures ${scene}_setup_tns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    dict set figures ${scene}_hold_wns [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  set report [open $::build/reports/$name.txt w]
  dict for {key value} $figures {
    puts $report "$key $value"
  }
  close $report
  foreach scene [get_scenes] {
    progress "$scene: setup wns [dict get $figures ${scene}_setup_wns] ns, tns [dict get $figures ${scene}_setup_tns] ns, hold wns [dict get $figures ${scene}_hold_wns] ns"
  }
  return $figures
}

# Buffers of the resizer's setup repair that form chains
# Setup repair can string dozens of rebuffer cells in a row on a side path and then miss on that path. A rebuffer
# cell belongs to a chain when another one drives it or is its only load.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set linked 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      set linked 1
    }
    if {$linked} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Balance the SRAMs' clock pins to a target arrival
# The tree builder puts the SRAMs on its macro tree with the engines and balances them to the engines' internal
# insertion delay, which the views give. In run demod-r7 they took their clock about 1.2 ns after the registers
# that capture their read data, and 62 of those read paths missed setup at the slow corner (worst -0.192 ns). Each
# SRAM clock pin takes its clock from the tree buffer up its path whose input arrives closest to the target, and
# the buffers that then drive nothing go. In a placed session (placed 1) the parasitics are estimated again and a pin
# that arrives early gains buffers in front of it. On a routed database the extracted parasitics stay, and the
# moved pin's new wire has none yet, so the repair after routing only moves pins up. A pin never takes its clock from
# a net whose driver stands across an SRAM row from it: in the first run of demod-r9's repair stage, the pins of
# upper-row banks at the row's lower edge moved onto nets driven from above the row, and the new wires' Metal4
# shorts with the SRAMs' supply pins (about 1,100) did not clear in ten iterations of the detailed router.
# SRAM rows, as {yMin yMax} spans in database units, and the side of a row that a point lies on: 0 below the
# lowest row, one more above each row's centre line
proc sram_rows {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend spans "[$box yMin] [$box yMax]" [$inst getName]
  }
  # A row is a y span that several SRAMs share
  set rows {}
  dict for {span names} $spans {
    if {[llength $names] > 1} {
      lappend rows $span
    }
  }
  return [lsort -integer -index 0 $rows]
}
# Gaps of an SRAM row {y0 y1}: x spans of at least 20 um between the blocks that reach into the row, and to the
# core's edges
proc row_gaps {row} {
  lassign $row y0 y1
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 - $x >= 20000} {
      lappend gaps [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {[$core xMax] - $x >= 20000} {
    lappend gaps [list $x [$core xMax]]
  }
  return $gaps
}
proc row_side {y rows} {
  set side 0
  foreach row $rows {
    lassign $row y0 y1
    if {$y > ($y0 + $y1) / 2} {
      incr side
    }
  }
  return $side
}
proc clock_buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# Clock the SRAMs with the registers that capture their read data
# An SRAM's read path binds: at slow its clock-to-output is about 7.0 ns of the 8.68 ns period, and the capture
# register's setup time 0.49 ns at the slew that the SRAM's output gives. The tree builder hangs the SRAMs on its
# macro tree behind the delay chain that balances the engines' internal flops, and in the tree stage of run
# demod-r16 the bank SRAMs' A_CLK arrived at 4.17 to 4.33 ns at slow, where the registers that capture their read
# data took theirs at 3.55 to 3.63 ns and the free registers at 3.75 ns on average; no buffer up the SRAM's own
# branch lay near it, and setup at slow after the tree's repair was -0.694 ns (bank 3's read into read_capture[1]).
# Each SRAM clock pin now aims at the mean arrival of the registers that capture what its port reads (A_DOUT for
# A_CLK, B_DOUT for B_CLK), or at the free registers' mean where its read data reach no register, and never later
# than that mean: a later clock only takes hold margin from the SRAM's inputs. It takes the net, up its own branch
# or anywhere on the free tree (buffers only between it and the clock port), whose loads arrive nearest that aim,
# among nets whose driver stands on the pin's side of the SRAM rows within the tree's longest wire
# (clock_max_wire_um) of it and that have fewer loads than the kit's fanout limit of 8; the buffers that then drive
# nothing go. Where the pin still arrives over 0.06 ns early, step buffers in front of it delay it. On the tree
# database of run demod-r16 this took the bank SRAMs' A_CLK to 3.54 to 3.67 ns and the slow corner's setup before
# repair from -0.694 to -0.138 ns, and 98 buffers of the macro tree's delay chains went.
# A pin moves only where that brings it min_gain ns nearer its aim. On a routed database each move reroutes two
# clock nets and undoes hold repair that the move's old arrival asked for: the repair stage of run demod-r17, which
# moved for any gain, moved all 21 SRAM clock pins, seven of them for under 0.04 ns and four onto one leaf net.
proc sram_capture_target {iterm target} {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set outs {}
  foreach other [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$other getMTerm] getName]] && [$other getNet] ne "NULL"} {
      lappend outs [iterm_pin $other]
    }
  }
  if {![llength $outs]} {
    return [list $target 0]
  }
  set clock_pins {}
  foreach path [find_timing_paths -through $outs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set slash [string last / $end_name]
    if {$slash < 0} continue
    set clock_pin [sta::find_pin "[string range $end_name 0 [expr {$slash - 1}]]/CLK"]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} continue
    dict set clock_pins [get_full_name $clock_pin] $clock_pin
  }
  if {![dict size $clock_pins]} {
    return [list $target 0]
  }
  set sum 0.0
  dict for {name pin} $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [list [expr {$sum / [dict size $clock_pins]}] [dict size $clock_pins]]
}

# Whether a clock net hangs on the clock port through buffers alone, with no gate between
proc free_clock_net {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [clock_buffer_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Check that every SRAM clock pin behind a clock gate hangs on its gate's branch
# The synthesised netlist names the gate's output net for each such pin; the tree and the clock balancing may put
# buffers below that net but never another net above it. A pin off its branch would clock the SRAM past its gate,
# as the repair stage's balancing did to the symbol buffers in run demod-r20, which sign-off's equivalence check
# failed.
proc check_gated_sram_clocks {} {
  set block [ord::get_db_block]
  set channel [open $::build/synth.v]
  set text [read $channel]
  close $channel
  set checked 0
  set off {}
  foreach {all inst_name ports} [regexp -all -inline {RM_IHPSG13_\S+\s+\\?(\S+)\s+\(([^;]*)\);} $text] {
    foreach {all port net_name} [regexp -all -inline {\.([AB]_CLK)\(\\?([^ )]+)\s*\)} $ports] {
      if {$net_name eq "clk"} continue
      incr checked
      set root [$block findNet $net_name]
      set inst [$block findInst $inst_name]
      if {$root eq "NULL" || $inst eq "NULL"} {
        error "check_gated_sram_clocks: no net $net_name or instance $inst_name in the database"
      }
      set net [[$inst findITerm $port] getNet]
      for {set depth 0} {$depth < 100 && $net ne "NULL" && [$net getName] ne $net_name} {incr depth} {
        set driver [clock_buffer_driver $net]
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
      }
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        lappend off "$inst_name/$port"
      }
    }
  }
  if {!$checked} {
    error "check_gated_sram_clocks: no SRAM clock pin behind a clock gate in $::build/synth.v"
  }
  if {[llength $off]} {
    error "check_gated_sram_clocks: [llength $off] of $checked SRAM clock pins are off their gate's branch: [join $off {, }]"
  }
  progress "$checked SRAM clock pins behind a clock gate, each on its gate's branch"
}

proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The latest insertion delay that a hardened block's view of the corner gives, in ns
proc view_insertion {block block_level corner} {
  set channel [open build/$block_level/views/${block}_$corner.lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $text \
      -> value]} {
    error "no max_clock_tree_path rise in build/$block_level/views/${block}_$corner.lib"
  }
  return $value
}

# Each engine's instance name, mean register clock arrival and budgeted ports {name pin direction}
proc engines {corner} {
  # Arrivals at a vertex are read from its paths, which only a timing update fills
  sta::worst_slack_cmd max
  set found {}
  dict for {block block_level} $::hardened {
    set insertion [view_insertion $block $block_level $corner]
    foreach cell [get_cells -filter "ref_name == $block" *] {
      set name [get_full_name $cell]
      set clock_pin [get_pins [literal $name]/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
      if {![dict exists $arrival clk]} {
        error "no clock arrival at $name/clk"
      }
      set mean [expr {[corner_time [dict get $arrival clk] $corner] + $insertion}]
      set ports {}
      foreach pin [get_pins [literal $name]/*] {
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(clk|scan_en|test_mode|scan_in.*|scan_out.*)$} $port]} continue
        lappend ports [list $port $pin [get_property $pin direction]]
      }
      dict set found $name [list $mean $ports]
    }
  }
  if {![dict size $found]} {
    error "no hardened block in the design"
  }
  return $found
}


# The time of one corner in an arrival {corner seconds}, in ns; a session with one corner gives it under its own name
proc corner_time {times corner} {
  if {[dict exists $times $corner]} {
    return [sta::time_sta_ui [dict get $times $corner]]
  }
  if {[dict size $times] == 1} {
    return [sta::time_sta_ui [lindex [dict values $times] 0]]
  }
  error "no arrival at corner $corner among [dict keys $times]"
}

# The top's registers that talk to each engine, and their mean clock arrival at a corner
# Returns {engine {engine_mean partner_mean partner_count}} in ns. The partners are the launching registers of the
# paths into an engine's budgeted inputs and the capturing ones of the paths from its outputs. Path ends are read
# before any arrival, since a path end lives only until the next timing query.
proc engine_partners {corner {only ""}} {
  set found {}
  dict for {name entry} [engines $corner] {
    if {$only ne "" && $name ne $only} continue
    lassign $entry mean ports
    set inputs [lmap port $ports {expr {[lindex $port 2] eq "input" ? [lindex $port 1] : [continue]}}]
    set outputs [lmap port $ports {expr {[lindex $port 2] eq "output" ? [lindex $port 1] : [continue]}}]
    set pins [concat \
      [lmap path [find_timing_paths -to $inputs -group_path_count 100000 -endpoint_path_count 1] \
        {get_property $path startpoint}] \
      [lmap path [find_timing_paths -through $outputs -group_path_count 100000 -endpoint_path_count 1] \
        {get_property $path endpoint}]]
    set cells {}
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ne $name} {
        dict set cells $cell 1
      }
    }
    set partners {}
    foreach cell [dict keys $cells] {
      set clock_pin [sta::find_pin $cell/CLK]
      if {$clock_pin eq "" || $clock_pin eq "NULL"} continue
      set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
      if {![dict exists $arrival clk]} continue
      lappend partners [corner_time [dict get $arrival clk] $corner]
    }
    if {![llength $partners]} {
      error "engine_partners: no clocked register talks to $name"
    }
    dict set found $name [list $mean [expr {[tcl::mathop::+ {*}$partners] / [llength $partners]}] [llength $partners]]
  }
  return $found
}

# One line per engine: its registers' mean against its partners'
proc report_engine_partners {corner} {
  set lines {}
  dict for {name entry} [engine_partners $corner] {
    lassign $entry mean partner_mean count
    lappend lines [format "%s %.3f ns, %d partners %.3f ns, partners %+.3f ns" $name $mean $count $partner_mean \
      [expr {$partner_mean - $mean}]]
  }
  progress "engine clocks at $corner: [join $lines {; }]"
}

# Pins of each net, place and master of each cell
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc snapshot {} {
  set block [ord::get_db_block]
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
  set ::cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [cell_state $inst]
  }
}

# Legalize new and resized cells, then release the nets they break
# Unchanged cells are locked, so that only new and resized cells move. A net loses its wires when its pins changed
# or one of its cells moved or changed master.
proc legalize_and_release {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before [$inst getName]]
        && [dict get $::cells_before [$inst getName]] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [cell_state $inst]} {
      lappend moved $inst
    }
  }
  set dirty [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set dirty $name $net
    }
  }
  set wires 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  progress "[llength $moved] cells new, moved or resized; [dict size $dirty] nets changed, $wires of them lost their wires"
}

# Gates whose predicted strict antenna reading is at or over a limit, as {ratio iterm}
# scripts/antenna_predict.py reads a DEF of the routed database, so the session writes one for it.
proc antenna_gates_over {limit} {
  set block [ord::get_db_block]
  set def $::build/antenna_predict.def
  write_def $def
  set lefs [list $::cell_lef]
  foreach macro [lsort -unique [dict values $::sram_macros]] {
    lappend lefs [macro_lef $macro]
  }
  dict for {name block_level} $::hardened {
    lappend lefs build/$block_level/views/$name.lef
  }
  set output [exec python3 scripts/antenna_predict.py $def --limit $limit \
    {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] 2>@ stderr]
  file delete $def
  set over {}
  foreach line [split [string trim $output] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> ratio net_name inst_name pin join]} {
      error "antenna_gates_over: unread line '$line'"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna_gates_over: no instance $inst_name"
    }
    lappend over [list $ratio [$inst findITerm $pin]]
  }
  return $over
}

# Put a diode beside each input given: for a macro just outside its halo on the pin's edge, for a cell at the cell
set ::gate_diodes 0
proc add_gate_diodes {iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set step [expr {round(($::halo + 2.0) * $dbu)}]
  while {[$block findInst antenna_gate_[expr {$::gate_diodes + 1}]] ne "NULL"} {
    incr ::gate_diodes
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
      # Out of the macro through its nearest edge
      set edges [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
        [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
      switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
        south { set y [expr {[$box yMin] - $step}] }
        north { set y [expr {[$box yMax] + $step}] }
        west { set x [expr {[$box xMin] - $step}] }
        east { set x [expr {[$box xMax] + $step}] }
      }
    }
    set diode [odb::dbInst_create $block $master antenna_gate_[incr ::gate_diodes]]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
  }
}

# Repair the antenna rules on the routed wires, in at most three rounds
# Each round repairs what the router's own check finds, whose rules count a driver's diffusion wherever it joins
# the net, routes again, and then gives a diode to each gate that the prediction of the strict reading puts at or
# over the level's limit (antenna_predict_limit).
proc repair_routed_antennas {report route_args repair_args} {
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    if {[check_antennas]} {
      progress "antenna repair round $round"
      repair_antennas sg13g2_antennanp {*}$repair_args
      detailed_route -output_drc $report -verbose 1 {*}$route_args
      set changed 1
    }
    if {[info exists ::antenna_predict_limit]} {
      set over [antenna_gates_over $::antenna_predict_limit]
      if {[llength $over]} {
        set worst [lindex $over 0 1]
        progress [format "antenna round %d: %d gates at or over a predicted ratio of %.0f, the worst %s/%s at %.1f" \
          $round [llength $over] $::antenna_predict_limit [[$worst getInst] getName] [[$worst getMTerm] getName] \
          [lindex $over 0 0]]
        snapshot
        global_route -start_incremental
        add_gate_diodes [lmap entry $over {lindex $entry 1}]
        legalize_and_release
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $report -verbose 1 {*}$route_args
        set changed 1
      }
    }
    if {!$changed} break
  }
  if {[info exists ::antenna_predict_limit]} {
    set left [antenna_gates_over $::antenna_predict_limit]
    progress [format "%d gates left at or over a predicted ratio of %.0f%s" [llength $left] $::antenna_predict_limit \
      [expr {[llength $left] ? [format ", the worst at %.1f" [lindex $left 0 0]] : ""}]]
  }
}

# Free tree nets that could take one more load: {net x y loads arrival}, arrival at the net's loads
proc free_clock_taps {limit} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_buffer_driver $net]
    if {$driver eq ""} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || $loads >= $limit} continue
    if {![free_clock_net $net]} continue
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
        break
      }
    }
    set arrival [get_property [iterm_pin $load] arrival_max_rise]
    lassign [$driver getLocation] x y
    lappend taps [list $net $x $y $loads $arrival]
  }
  return $taps
}

proc balance_sram_clock_pins {target step_buffer placed {min_gain 0}} {
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        lappend sram_pins $iterm
      }
    }
  }
  if {![llength $sram_pins]} {
    error "balance_sram_clock_pins: no SRAM clock pins"
  }
  set rows [sram_rows]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {([info exists ::clock_max_wire_um] ? $::clock_max_wire_um : 300) * $dbu}]
  # The taps are read once; the nets that a move takes away are left out of them afterwards
  set taps [free_clock_taps 8]
  set gone {}
  foreach iterm $sram_pins {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [iterm_pin $iterm]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_side [row_side $pin_y $rows]
    lassign [sram_capture_target $iterm $target] pin_target captures
    set pin_target [expr {min($pin_target, $target)}]
    set before [get_property $pin arrival_max_rise]
    if {![string is double -strict $before] || abs($before) > 1e3} {
      error "balance_sram_clock_pins: $pin_name has no clock arrival"
    }
    set best_net [$iterm getNet]
    set best_offset [expr {abs($before - $pin_target)}]
    set chosen $before
    set how "its own net"
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [clock_buffer_driver $net]
      if {$driver eq ""} break
      set arrival [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
      set net [[$driver findITerm A] getNet]
      set upstream [clock_buffer_driver $net]
      set same_side 1
      set near 1
      if {$upstream ne ""} {
        lassign [$upstream getLocation] ux uy
        set same_side [expr {[row_side $uy $rows] == $pin_side}]
        set near [expr {abs($ux - $pin_x) + abs($uy - $pin_y) <= $reach}]
      }
      if {$same_side && $near && abs($arrival - $pin_target) < $best_offset} {
        set best_offset [expr {abs($arrival - $pin_target)}]
        set best_net $net
        set chosen $arrival
        set how "its own branch"
      }
      if {$arrival < $pin_target} break
    }
    # A pin behind a clock gate keeps to its gate's branch: a free tree net would clock the SRAM past the gate (the
    # symbol buffers in the repair stage of run demod-r20, which sign-off's equivalence check failed)
    set gated [expr {![free_clock_net [$iterm getNet]]}]
    foreach tap $taps {
      if {$gated} break
      lassign $tap net x y loads arrival
      if {[dict exists $gone $net] || $net eq [$iterm getNet]} continue
      if {[row_side $y $rows] != $pin_side || abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
      if {[llength [$net getITerms]] - 1 >= 8} continue
      if {abs($arrival - $pin_target) < $best_offset} {
        set best_offset [expr {abs($arrival - $pin_target)}]
        set best_net $net
        set chosen $arrival
        set how [format "tree net %s, %.0f um away" [$net getName] [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
      }
    }
    set removed 0
    set kept ""
    if {$best_net ne [$iterm getNet] && abs($before - $pin_target) - $best_offset < $min_gain} {
      set kept [format "; stays, %s would gain %.3f ns" $how [expr {abs($before - $pin_target) - $best_offset}]]
      set best_net [$iterm getNet]
      set how "its own net"
    }
    if {$best_net ne [$iterm getNet]} {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $best_net
      while {[llength [$old getITerms]] == 1} {
        set driver [clock_buffer_driver $old]
        if {$driver eq ""} break
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        dict set gone $old 1
        odb::dbNet_destroy $old
        incr removed
        set old $upstream
      }
      if {$placed} {
        estimate_parasitics -placement
      }
    }
    set added 0
    while {$placed && [get_property [iterm_pin $iterm] arrival_max_rise] < $pin_target - 0.06 && $added < 20} {
      insert_buffer -buffer_cell $step_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [iterm_pin $iterm] \
        -buffer_name sram_clock_balance
      [$iterm getNet] setSigType CLOCK
      incr added
      estimate_parasitics -placement
    }
    set after [get_property [iterm_pin $iterm] arrival_max_rise]
    if {![string is double -strict $after] || abs($after) > 1e3} {
      error "balance_sram_clock_pins: $pin_name lost its clock ($how, $removed buffers removed, $added added)"
    }
    progress [format "%s from %.3f ns to %.3f (%s), against %.3f (%d capture registers); %d buffers removed, %d added%s" \
      $pin_name $before $after $how $pin_target $captures $removed $added $kept]
  }
}

# Nets laid across a bank row away from its gaps
# With the gaps nearly full, the global router lays a few nets straight across a bank, where the SRAM leaves no
# vertical track free, rather than take the detour to a gap: in run demod-r6, eight nets between the control strips
# and the channel, and the detailed router could only short four of them to the SRAMs' Metal4 supply pins. The
# repair stage's incremental route does the same with the buffers that the repair puts on long nets: in run
# demod-r9 it laid 42 new nets across a row, and ten detailed-route iterations left over 1,100 Metal4 shorts.
# Such a net gets a buffer on each side of the bank row at the nearest gap, the far one driving the loads across
# the row, so that the route between them is the straight one through the gap.
proc crossbar_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::sram_macros bank] && [[$inst getMaster] getName] eq [dict get $::sram_macros bank]
        && [string match u_crossbar.* [$inst getName]]} {
      lappend banks $inst
    }
  }
  return $banks
}
# Nets with a Metal2 or Metal4 guide more than margin inside one of the SRAMs (instances); with unrouted_only,
# only nets that have no detailed route yet
proc guides_over_srams {srams margin {unrouted_only 0}} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$unrouted_only && [$net getWire] ne "NULL"} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {Metal2 Metal4}} continue
      set box [$guide getBox]
      foreach sram $srams {
        set b [$sram getBBox]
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
# Up to three passes of gap buffers on the nets over the banks whose loads lie across a row, each pass in an
# incremental global route of its own; legalize is the command that places the new buffers. On a routed database
# (unrouted_only) only nets without a detailed route are taken. Returns the nets over the banks before the first
# pass, the buffer pairs placed and the nets over the banks after the last pass.
proc buffer_bank_crossings {banks legalize congestion_report {unrouted_only 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set crossed 0
  set moved 0
  # A net that crosses both rows is taken through one row a pass
  for {set pass 1} {$pass <= 3} {incr pass} {
    set crossings [guides_over_srams $banks [expr {20 * $dbu}] $unrouted_only]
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
            lappend far [iterm_pin $iterm]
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
          lappend far_input [iterm_pin $iterm]
        }
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins $far_input -location [list $gx $near_y] -buffer_name gap_buffer
      incr moved
    }
    {*}$legalize
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  }
  set left [dict size [guides_over_srams $banks [expr {20 * $dbu}] $unrouted_only]]
  return [list $crossed $moved $left]
}

# Guides of one L for each load of a net
# Metal3 along the load's gcell row to the driver's column, Metal2 along that column to the driver, and Metal1 to
# Metal3 at both pins' gcells; the net loses its wire and its old guides. Used where the global router's guides
# lead a net where the detailed router finds no legal way (flow/route_fix.tcl, flow/route_repair.tcl).
# The gcell that holds a point, widened by halo gcells on each side within the grid
proc gcell_span {lines value {halo 0}} {
  set count [llength $lines]
  for {set i 1} {$i < $count} {incr i} {
    if {[lindex $lines $i] > $value} {
      return [list [lindex $lines [expr {max($i - 1 - $halo, 0)}]] [lindex $lines [expr {min($i + $halo, $count - 1)}]]]
    }
  }
  error "point $value outside the gcell grid"
}
# With a halo of n gcells, each leg is 2n + 1 gcells wide, and with wide the legs take Metal5 beside Metal3 and
# Metal4 beside Metal2. With through_gaps, a load across an SRAM row from the driver takes a Z: Metal3 along the
# driver's gcell row to the column of the gap nearest both pins (gap_column), Metal2 along that column through the
# row to the load's gcell row, and Metal3 along that row to the load.
proc set_l_guides {net {halo 0} {wide 0} {through_gaps 0}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    error "[$net getName]: L guides take one driver and its loads, and no port"
  }
  set rows [expr {$through_gaps ? [sram_rows] : {}}]
  set horizontal [expr {$wide ? {Metal3 Metal5} : {Metal3}}]
  set vertical [expr {$wide ? {Metal2 Metal4} : {Metal2}}]
  set ends [expr {$wide ? {Metal1 Metal2 Metal3 Metal4 Metal5} : {Metal1 Metal2 Metal3}}]
  lassign [$driver getAvgXY] found dx dy
  lassign [gcell_span $grid_x $dx $halo] dx0 dx1
  lassign [gcell_span $grid_y $dy $halo] dy0 dy1
  set guides {}
  foreach layer $ends {
    lappend guides $layer $dx0 $dy0 $dx1 $dy1
  }
  foreach load $loads {
    lassign [$load getAvgXY] found lx ly
    lassign [gcell_span $grid_x $lx $halo] lx0 lx1
    lassign [gcell_span $grid_y $ly $halo] ly0 ly1
    set column [expr {$through_gaps ? [gap_column $dx $dy $lx $ly $rows] : $dx}]
    lassign [gcell_span $grid_x $column $halo] cx0 cx1
    if {$column != $dx} {
      foreach layer $horizontal {
        lappend guides $layer [expr {min($cx0, $dx0)}] $dy0 [expr {max($cx1, $dx1)}] $dy1
      }
    }
    foreach layer $horizontal {
      lappend guides $layer [expr {min($lx0, $cx0)}] $ly0 [expr {max($lx1, $cx1)}] $ly1
    }
    foreach layer $vertical {
      lappend guides $layer $cx0 [expr {min($ly0, $dy0)}] $cx1 [expr {max($ly1, $dy1)}]
    }
    foreach layer $ends {
      lappend guides $layer $lx0 $ly0 $lx1 $ly1
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  foreach {layer x0 y0 x1 y1} $guides {
    set layer [$tech findLayer $layer]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
# The column in which a wire from (dx, dy) to (lx, ly) crosses the SRAM rows between them: the driver's own where
# no row lies between, else the centre of the gap of the first row crossed that is nearest both pins
proc gap_column {dx dy lx ly rows} {
  set crossed {}
  foreach row $rows {
    lassign $row y0 y1
    set middle [expr {($y0 + $y1) / 2}]
    if {($dy - $middle) * ($ly - $middle) < 0} {
      lappend crossed [list [expr {abs($dy - $middle)}] $row]
    }
  }
  if {![llength $crossed]} {
    return $dx
  }
  set first [lindex [lsort -integer -index 0 $crossed] 0 1]
  return [nearest_gap $first $dx $lx]
}
# Centre of the gap of a row nearest two columns, in database units
proc nearest_gap {row x0 x1} {
  set best ""
  foreach gap [row_gaps $row] {
    set gx [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
    set cost [expr {abs($x0 - $gx) + abs($x1 - $gx)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $gx $cost]
    }
  }
  if {$best eq ""} {
    error "nearest_gap: no gap in the SRAM row at [lindex $row 0]"
  }
  return [lindex $best 0]
}

# Guides of a net against its pins' span
# Returns the guides' length, each guide counted beyond one gcell so that the pins' gcells count nothing, and the
# half perimeter of the pins' box, in database units; a net with a port or without guides gives {0 0}.
proc guide_detour {net} {
  set guides [$net getGuides]
  if {![llength $guides] || [llength [$net getBTerms]]} {
    return {0 0}
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return {0 0}
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {abs([$box dx] - [$box dy])}]
  }
  return [list $length $span]
}
# A net detoured for congestion: guides over twice its pins' half perimeter and 200 um more
proc detoured {net} {
  lassign [guide_detour $net] length span
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$length > 2 * $span + 200 * $dbu}]
}

# Driver of a net, as a pin and as a cell
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver on [[$iterm getNet] getName]"
}

# Repeat the clock nets' long wires
# Each load further than max_um from its driver, alone or with the loads within 60 um of it, gets a chain of
# buffers on the straight line from the driver, one every max_um or less (flow/cts.tcl, flow/route_repair.tcl).
proc repeat_long_clock_wires {max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_um * $dbu}]
  set chains 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    # Far loads, in groups of loads within 60 um of the group's first
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= 60 * $dbu} {
          lappend members $iterm
          lset groups $i [list $gx $gy $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      lassign $group gx gy members
      set xs {}
      set ys {}
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set cx [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set cy [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      set segments [expr {int(ceil((abs($cx - $dx) + abs($cy - $dy)) / double($limit)))}]
      # From the loads back to the driver: each new buffer drives the one before it
      set load_pins [iterm_pins $members]
      set first [lindex $members 0]
      set old_driver [$driver getInst]
      for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
        set fraction [expr {double($k) / $segments}]
        set x [expr {($dx + ($cx - $dx) * $fraction) / $dbu}]
        set y [expr {($dy + ($cy - $dy) * $fraction) / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $load_pins \
          -location [list $x $y] -buffer_name clock_wire
        set repeater [inserted_driver $old_driver $first]
        [[$repeater findITerm X] getNet] setSigType CLOCK
        set first [$repeater findITerm A]
        set load_pins [iterm_pins [list $first]]
        incr buffers
      }
      incr chains
    }
  }
  progress "$buffers buffers on $chains tree wires longer than $max_um um"
}

# Split the clock nets over the fanout limit
# The kit's fanout limit of 8 holds on clock nets too. The tree builder left the two first-level buffers of the
# reg_clk branch with 16 loads each in runs demod-r8 to demod-r10, which sign-off's electrical check reports. Each
# clock net with more loads than the limit gets one buffer per group of at most limit loads, the loads grouped in
# order of x, each buffer at its group's centre.
proc split_clock_fanout {limit buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_iterm $net] eq ""} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    set name [$net getName]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
      set group [lrange $loads $start [expr {$start + $size - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      set iterms [lmap load $group {lindex $load 2}]
      set old_driver [[driver_iterm $net] getInst]
      insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins [iterm_pins $iterms] -location [list $cx $cy] \
        -buffer_name clock_split
      [[[inserted_driver $old_driver [lindex $iterms 0]] findITerm X] getNet] setSigType CLOCK
    }
    lappend split "$name ([llength $loads] loads, $groups buffers)"
  }
  progress "[llength $split] clock nets over a fanout of $limit split: [join $split {, }]"
}

# A strong buffer beside each driver whose net still misses the slew or capacitance limit
# repair_design buffers a net for its own wire model, and on a routed database it leaves nets whose routed wire is
# longer than that model: on the final database of run demod-r13 sign-off found 14 slew and 2 capacitance pins at
# slow, among them ret_data[100]'s D at 4.156 ns behind a single-strength gate with no stronger size (_44345_, 0.70
# pF). Each such net (not a clock net) gets a buffer of the given cell beside its driver, which then drives the
# whole routed net; the driver keeps a short net to the buffer.
proc buffer_weak_drivers {buffer} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    # The report prints names without the escapes that the netlist's bus brackets carry
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "buffer_weak_drivers: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
    dict set nets [get_full_name $net] [list $net $db_net]
  }
  set buffered {}
  dict for {name objects} $nets {
    lassign $objects net db_net
    set driver [driver_iterm $db_net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [string match ${buffer}* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer -net $net -load_pins [iterm_pins $loads] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name weak_driver
    inserted_driver $inst [lindex $loads 0]
    lappend buffered "$name ([[$inst getMaster] getName], [llength $loads] loads)"
  }
  progress "[llength $buffered] nets over the slew or capacitance limit given a $buffer beside their driver: \
    [join $buffered {, }]"
}

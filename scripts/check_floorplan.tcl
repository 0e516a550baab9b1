# Floorplan and scan targets of a placed level

# Usage: LEVEL=engine|demod [DB=file.odb] openroad -exit scripts/check_floorplan.tcl
# Holds the placed database to the flow's settings and prints one line for each check. Any miss exits non-zero.
set stage check_floorplan
source flow/load.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/detail_place.odb"}]
read_db $database
puts "$stage: $level from $database"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed {detail ""}} {
  puts [format "%s: %-4s %s%s" $::stage [expr {$passed ? "pass" : "FAIL"}] $name [expr {$detail eq "" ? "" : " ($detail)"}]]
  if {!$passed} {
    incr ::failures
  }
}

source scripts/pending.tcl

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Boxes as {xmin ymin xmax ymax} in database units
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# A figure from a level's report
proc figure {level report name} {
  set channel [open build/$level/reports/$report.txt]
  set figures [read $channel]
  close $channel
  return [dict get $figures $name]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Utilization
# The plan counts the cells of both levels from synthesis with scan flops, and the SRAMs, over the core less the
# keep-out. An engine's own is its cells over its core.
set core_area [box_area $core]
if {$level eq "engine"} {
  set own [expr {[figure engine floorplan_area cell_area_with_scan] / $core_area}]
  verdict "engine utilization [format %.1f%% [expr {100 * $own}]]" \
    [expr {$own <= $utilization && $own > $utilization - 0.02}] "target [expr {100 * $utilization}]%"
} else {
  set keepout_x [expr {[$die xMax] - [$die dx] / 4}]
  set keepout_y [expr {[$die yMax] - [$die dx] / 4}]
  set keepout [list $keepout_x $keepout_y [$die xMax] [$die yMax]]
  set keepout_in_core [expr {[microns [expr {[$core xMax] - $keepout_x}]] * [microns [expr {[$core yMax] - $keepout_y}]]}]
  set macro_area 0.0
  set engine_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "hyp_engine"} {
      incr engine_count
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set flat [expr {[figure demod floorplan_area cell_area_with_scan] + $engine_count * [figure engine floorplan_area cell_area_with_scan] + $macro_area}]
  set flat_utilization [expr {$flat / ($core_area - $keepout_in_core)}]
  verdict "flat utilization [format %.1f%% [expr {100 * $flat_utilization}]]" \
    [expr {$flat_utilization <= $utilization + 0.005}] "target [expr {100 * $utilization}]%"
}

# Keep-out
# No row, cell or macro in it, a hard placement blockage and obstructions from Metal1 to TopMetal1 over all of it,
# and no supply shape below TopMetal2.
if {$level eq "demod"} {
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [corners [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  verdict "keep-out holds no cell" [expr {![llength $inside]}] [join [lrange $inside 0 4] ", "]

  set rows 0
  foreach row [$block getRows] {
    incr rows [overlaps [corners [$row getBBox]] $keepout]
  }
  verdict "keep-out holds no row" [expr {$rows == 0}] "$rows rows"

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [corners [$blockage getBBox]] $keepout]} {
      set blocked 1
    }
  }
  verdict "keep-out has a placement blockage" $blocked

  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers [corners $box] $keepout]} {
        set covered 1
      }
    }
    verdict "keep-out has a $layer obstruction" $covered
  }

  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || ![overlaps [corners $wire] $keepout]} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer ne "TopMetal2"} {
          dict incr shapes $layer
        }
      }
    }
  }
  verdict "keep-out crossed by TopMetal2 supply straps only" [expr {![dict size $shapes]}] $shapes
}

# Pins
set pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  dict set pins [$bterm getName] [list \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]]
}

proc pin_edge {name} {
  lassign [dict get $::pins $name] x y
  if {$y < 1.0} { return south }
  if {$x < 1.0} { return west }
  if {$x > $::die_width - 1.0} { return east }
  if {$y > $::die_height - 1.0} { return north }
  return inside
}

if {$level eq "engine"} {
  # Every signal pin on the south edge, in the settings' order, clk in the middle, on Metal2 and Metal4
  set order [concat [bus_pins [concat {*}$west_groups]] clk [bus_pins [concat {*}$east_groups]]]
  set missing [lmap name [dict keys $pins] {expr {$name in $order ? [continue] : $name}}]
  verdict "every pin in the order list" [expr {![llength $missing]}] [join $missing ", "]
  set off_edge [lmap name $order {expr {[pin_edge $name] eq "south" ? [continue] : $name}}]
  verdict "[llength $order] pins on the south edge" [expr {![llength $off_edge]}] [join [lrange $off_edge 0 4] ", "]
  set unordered {}
  set last -1.0
  foreach name $order {
    set x [lindex [dict get $pins $name] 0]
    if {$x <= $last} {
      lappend unordered $name
    }
    set last $x
  }
  verdict "pins in order west to east" [expr {![llength $unordered]}] [join [lrange $unordered 0 4] ", "]
  set clock_offset [expr {abs([lindex [dict get $pins clk] 0] - $die_width / 2)}]
  verdict "clk in the middle of the edge" [expr {$clock_offset < 1.0}] [format "%.2f um off" $clock_offset]
  set layers [lsort -unique [lmap name $order {lindex [dict get $pins $name] 2}]]
  verdict "pins on Metal2 and Metal4" [expr {$layers eq {Metal2 Metal4}}] $layers
} else {
  # West edge in three bands, soft bits on the east part of the south edge
  set middle [expr {$die_height / 2}]
  set rules {
    s_axi_* west north
    irq west north
    clk west middle
    reg_phase west middle
    rst_n west middle
    reg_rst_n west middle
    sample_* west south
    scan_* west south
    test_mode west south
    soft_* south east
  }
  set misplaced {}
  dict for {name place} $pins {
    set expected ""
    foreach {pattern edge band} $rules {
      if {[string match $pattern $name]} {
        set expected [list $edge $band]
        break
      }
    }
    lassign [dict get $pins $name] x y
    lassign $expected edge band
    set ok [expr {$expected ne "" && [pin_edge $name] eq $edge}]
    switch $band {
      north { set ok [expr {$ok && $y > $middle}] }
      middle { set ok [expr {$ok && abs($y - $middle) < 50.0}] }
      south { set ok [expr {$ok && $y < $middle}] }
      east { set ok [expr {$ok && $x > $die_width / 2}] }
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  set axi_only [expr {[llength $misplaced] && ![llength [lsearch -all -inline -not -regexp $misplaced {^(s_axi_|irq$)}]]}]
  set detail "[llength $misplaced] off: [join [lrange $misplaced 0 4] {, }]"
  if {!$axi_only || ![listed_miss pin_edges "[dict size $pins] pins on their edges" $detail]} {
    verdict "[dict size $pins] pins on their edges" [expr {![llength $misplaced]}] [join [lrange $misplaced 0 4] ", "]
  }
  set layers [lsort -unique [lmap name [dict keys $pins] {lindex [dict get $pins $name] 2}]]
  verdict "pins on Metal2 to Metal5" [expr {[llength [lsearch -all -inline -not -regexp $layers {^Metal[2-5]$}]] == 0}] $layers
}

# Macros
# Banks 0 to 3 R0 and 4 to 7 MX with their pins facing each other, engines 0 and 1 R0 over the bank array and 2
# and 3 MX under it, at most the engine gap apart, the sample SRAM R90, and the symbol buffers facing each other.
if {$level eq "demod"} {
  set banks [lmap inst [instances_of RM_IHPSG13_2P_512x32*] {expr {[string match u_crossbar.* [$inst getName]] ? $inst : [continue]}}]
  set symbols [lmap inst [instances_of RM_IHPSG13_2P_512x32*] {expr {[string match u_back_end.* [$inst getName]] ? $inst : [continue]}}]
  set engines [instances_of hyp_engine]
  set samples [instances_of RM_IHPSG13_1P_64x64*]
  set expected {}
  foreach inst $banks orientation {R0 R0 R0 R0 MX MX MX MX} {
    lappend expected $inst $orientation
  }
  foreach inst $engines orientation {R0 R0 MX MX} {
    lappend expected $inst $orientation
  }
  lappend expected [lindex $samples 0] R90
  set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $symbols] 0]
  foreach inst $symbols {
    lappend expected $inst [expr {$inst eq $lower ? "MX" : "R0"}]
  }
  set wrong {}
  foreach {inst orientation} $expected {
    if {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  verdict "[expr {[llength $expected] / 2}] macros fixed in their orientations" [expr {![llength $wrong]}] [join $wrong ", "]

  set north_row_bottom [tcl::mathfunc::min {*}[lmap inst [lrange $banks 0 3] {[$inst getBBox] yMin}]]
  set south_row_top [tcl::mathfunc::max {*}[lmap inst [lrange $banks 4 7] {[$inst getBBox] yMax}]]
  set array_top [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
  set facing [expr {$north_row_bottom > $south_row_top \
    && [[[lindex $engines 0] getBBox] yMin] >= $array_top && [[[lindex $engines 2] getBBox] yMax] <= [[[lindex $banks 4] getBBox] yMin]}]
  verdict "bank rows face each other between the engine rows" $facing \
    [format "channel %.2f um" [microns [expr {$north_row_bottom - $south_row_top}]]]
  verdict "bank array below the keep-out" [expr {$array_top <= $keepout_y}] \
    [format "%.2f um to spare" [microns [expr {$keepout_y - $array_top}]]]
  foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set space [microns [expr {[[[lindex $engines $east] getBBox] xMin] - [[[lindex $engines $west] getBBox] xMax]}]]
    verdict "engines $west and $east at most $engine_gap um apart" [expr {$space >= 0 && $space <= $engine_gap}] [format "%.2f um" $space]
  }
}

# Scan
# Every flop is a scan flop with its enable on scan_en. The chains are not stitched yet, so only their count and
# the flops each would hold are checked.
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  incr flops
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
verdict "$flops flops are scan flops" [expr {![llength $plain] && $flops > 0}] "[llength $plain] without scan"
set chain_ports [llength [bus_pins scan_in]]
set chain_flops $flops
if {$level eq "demod"} {
  set engine_flops [figure engine scan_flops flops]
  set chain_flops [expr {$flops + [llength [instances_of hyp_engine]] * $engine_flops}]
}
verdict "$chain_ports scan chains" [expr {$chain_ports == $scan_chains}] \
  [format "%d flops, about %d a chain" $chain_flops [expr {$chain_flops / $scan_chains}]]

# Routing layers
# Signal pins, supply shapes and the router's range must stay on the level's layers.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_pins [[$box getTechLayer] getName] 1
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
if {$level eq "engine"} {
  verdict "router stops at Metal4" [expr {$max_name eq "Metal4"}] $max_name
  verdict "grid on Metal1, Metal4 and Metal5" [expr {[lsort [dict keys $supply_layers]] eq {Metal1 Metal4 Metal5}}] [dict keys $supply_layers]
  verdict "supply pins on Metal5" [expr {[dict keys $supply_pins] eq {Metal5}}] [dict keys $supply_pins]
} else {
  verdict "router stops at Metal5" [expr {$max_name eq "Metal5"}] $max_name
  set allowed {Metal1 Metal5 TopMetal1 TopMetal2}
  verdict "grid on Metal1, TopMetal1, TopMetal2 and macro Metal5" \
    [expr {![llength [lmap layer [dict keys $supply_layers] {expr {$layer in $allowed ? [continue] : $layer}}]]}] [dict keys $supply_layers]
  verdict "supply pins on TopMetal2" [expr {[dict keys $supply_pins] eq {TopMetal2}}] [dict keys $supply_pins]
}

if {$failures} {
  puts "$stage: $failures checks failed"
  exit 1
}
puts "$stage: all checks passed"

# Targets that sign-off does not measure

set stage check_targets
set ::env(LEVEL) demod
source flow/config.tcl
source flow/demod/settings.tcl
package require json
set failures 0

proc progress {text} {
  puts "$::stage: $text"
}

proc verdict {name passed {detail ""}} {
  progress "[expr {$passed ? "pass" : "FAIL"}] $name[expr {$detail eq "" ? "" : " ($detail)"}]"
  if {!$passed} {
    incr ::failures
  }
}

source scripts/pending.tcl

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pick the databases
# The placed databases stand in until the final ones exist, unless FINAL=1. ENGINE_DB and DEMOD_DB name other
# databases, REPORTS and FLAT other folders of signoff's reports and of the flat timing.
set final [expr {[info exists ::env(FINAL)] && [string is true -strict $::env(FINAL)]}]
foreach level {engine demod} {
  set database($level) build/$level/final.odb
  set variable [string toupper $level]_DB
  if {[info exists ::env($variable)]} {
    set database($level) $::env($variable)
  } elseif {!$final && ![file exists $database($level)]} {
    set database($level) build/$level/detail_place.odb
    progress "note: $database($level) stands in for the $level's final database, which does not exist yet"
  }
  if {![file exists $database($level)]} {
    progress "FAIL $database($level) is missing"
    exit 1
  }
}

# Run the floorplan checks of both levels
# scripts/check_floorplan.tcl already holds each level to the flat utilization, the keep-out's cells, rows,
# blockages and supply shapes, the pin edges, the macro orientations, the gap within each engine row and the layers.
foreach level {engine demod} {
  set status [catch {exec env LEVEL=$level DB=$database($level) THREADS=2 openroad -no_init -no_splash -exit \
    scripts/check_floorplan.tcl 2>@1} output]
  foreach line [split $output "\n"] {
    if {[regexp {^check_floorplan: (.*)$} $line -> text]} {
      progress "$level: $text"
    }
  }
  verdict "floorplan checks of the $level" [expr {!$status}] $database($level)
}

read_db $database(demod)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
progress "top from $database(demod)"

# Measure the gaps between partitions
# Every pair of engines is reported. A gap that holds no macro is a plain channel and must stay within the limit.
set channel_limit 40.0
set engines {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hyp_engine"} {
    dict set engines [string map {\\ {}} [$inst getName]] $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set names [lsort -dictionary [dict keys $engines]]
if {[llength $names] != 4} {
  progress "FAIL found [llength $names] engines, expected 4"
  exit 1
}
foreach first $names {
  foreach second [lrange $names [expr {[lsearch -exact $names $first] + 1}] end] {
    lassign [corners [[dict get $engines $first] getBBox]] ax0 ay0 ax1 ay1
    lassign [corners [[dict get $engines $second] getBBox]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1} {
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set width [um [expr {max($ay0, $by0) - min($ay1, $by1)}]]
    } elseif {$ay0 < $by1 && $by0 < $ay1} {
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set width [um [expr {max($ax0, $bx0) - min($ax1, $bx1)}]]
    } else {
      progress [format "%s to %s: diagonal, no channel" $first $second]
      continue
    }
    set held {}
    foreach macro $macros {
      if {[overlaps [corners [$macro getBBox]] $gap]} {
        lappend held [[$macro getMaster] getName]
      }
    }
    if {[llength $held]} {
      progress [format "%s to %s: %.2f um, holds %d macros, no plain channel" $first $second $width [llength $held]]
    } else {
      verdict [format "channel %s to %s" $first $second] [expr {$width >= 0 && $width <= $channel_limit}] \
        [format "%.2f um, limit %.0f um" $width $channel_limit]
    }
  }
}

# Find signal wires and vias in the keep-out
set keepout [list [expr {[$die xMax] - [$die dx] / 4}] [expr {[$die yMax] - [$die dx] / 4}] [$die xMax] [$die yMax]]
set forbidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set wired 0
set inside {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![overlaps [corners $shape] $keepout]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      if {[llength [lmap layer $layers {expr {$layer in $forbidden ? $layer : [continue]}}]]} {
        dict incr inside [$net getName]
      }
    }
  }
}
set detail "$wired routed nets"
if {[dict size $inside]} {
  append detail ", [dict size $inside] inside: [join [lrange [dict keys $inside] 0 2] {, }]"
}
verdict "keep-out free of signal wires" [expr {![dict size $inside] && ($wired || !$final)}] $detail
if {!$wired} {
  progress "note: the top has no routed net yet"
}

# Check the pin order along each edge
# The groups of each edge segment follow the floorplan table from south to north on the west edge and from west to
# east on the south edge.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set pins [$bterm getName] [list $x $y]
}
set segments {
  "west, north half" y {s_axi_* irq}
  "west, middle" y {clk reg_phase rst_n reg_rst_n}
  "west, south half" y {sample_valid sample_i* sample_q* scan_en test_mode scan_in* scan_out*}
  "south, east part" x {soft_valid soft_ready soft_data* soft_last}
}
foreach {segment axis groups} $segments {
  set previous ""
  set problems {}
  set count 0
  foreach group $groups {
    set along {}
    set off_edge 0
    dict for {name place} $pins {
      if {[string match $group $name]} {
        lappend along [lindex $place [expr {$axis eq "x" ? 0 : 1}]]
        lassign $place x y
        switch [lindex [split $segment ,] 0] {
          west { set on_edge [expr {$x < 1.0}] }
          south { set on_edge [expr {$y < 1.0}] }
          default { set on_edge 0 }
        }
        if {!$on_edge} {
          incr off_edge
        }
      }
    }
    if {$off_edge} {
      lappend problems "$off_edge of $group off the [lindex [split $segment ,] 0] edge"
    }
    if {![llength $along]} {
      lappend problems "no $group"
      continue
    }
    incr count [llength $along]
    set low [tcl::mathfunc::min {*}$along]
    set high [tcl::mathfunc::max {*}$along]
    if {$previous ne "" && $low <= [lindex $previous 1]} {
      lappend problems "$group before [lindex $previous 0]"
    }
    set previous [list $group $high]
  }
  set detail "$count pins[expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"
  if {[llength $problems] && $groups eq {s_axi_* irq} && [listed_miss pin_edges "pin order on the $segment" $detail]} {
    continue
  }
  verdict "pin order on the $segment" [expr {![llength $problems]}] $detail
}

# Check that every engine's pins face the banks
set banks [lmap inst $macros {expr {[string match u_crossbar.* [$inst getName]] ? $inst : [continue]}}]
if {[llength $banks] != 8} {
  progress "FAIL found [llength $banks] banks, expected 8"
  exit 1
}
set array_bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
set array_top [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
set reference ""
foreach name $names {
  set inst [dict get $engines $name]
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  if {$y0 >= $array_top} {
    set facing south
    set edge $y0
  } elseif {$y1 <= $array_bottom} {
    set facing north
    set edge $y1
  } else {
    verdict "$name pins face the banks" 0 "the engine is beside the bank array"
    continue
  }
  set offsets {}
  set off_edge {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin [[$iterm getMTerm] getName]
    if {[um [expr {abs(($facing eq "south" ? [$box yMin] : [$box yMax]) - $edge)}]] > 1.0} {
      lappend off_edge $pin
    }
    dict set offsets $pin [um [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]]
  }
  set moved {}
  if {$reference eq ""} {
    set reference $offsets
    set reference_name $name
  } else {
    dict for {pin offset} $offsets {
      if {![dict exists $reference $pin] || abs($offset - [dict get $reference $pin]) > 0.01} {
        lappend moved $pin
      }
    }
  }
  set detail "[dict size $offsets] pins on its $facing edge"
  if {[llength $off_edge]} {
    append detail ", [llength $off_edge] off it: [join [lrange $off_edge 0 2] {, }]"
  }
  if {[llength $moved]} {
    append detail ", [llength $moved] placed unlike $reference_name: [join [lrange $moved 0 2] {, }]"
  } elseif {$name ne $reference_name} {
    append detail ", same offsets as $reference_name"
  }
  verdict "$name pins face the banks" [expr {![llength $off_edge] && ![llength $moved]}] $detail
}

# Add the static IR drop of both levels
# The drops of the top and of an engine add up, so their sum must stay within the specification's 3%.
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/signoff"}]
set drops {}
foreach level {engine demod} {
  set path $reports/$level/report.json
  if {![file exists $path]} {
    verdict "$level IR drop" 0 "$path is missing"
    continue
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  set figures [dict get $report figures]
  set inputs [dict get $report inputs]
  set early [expr {[dict exists $report early] && [dict get $report early]}]
  if {$early || "ir" in [dict get $report not_run] || ![dict exists $figures ir_drop_pct]} {
    verdict "$level IR drop" 0 "$path has no ir_drop_pct from a whole run"
    continue
  }
  set drop [dict get $figures ir_drop_pct]
  set current [lindex [exec sha256sum $database($level)] 0]
  set key build/$level/final.odb
  set matches [expr {[dict exists $inputs $key] && [dict get $inputs $key] eq $current}]
  set detail [format "%.3f%% from %s" $drop $path]
  if {!$matches} {
    append detail ", which was run on another database than $database($level)"
  }
  verdict "$level IR drop of the current database" $matches $detail
  dict set drops $level $drop
}
if {[dict size $drops] == 2} {
  set total [expr {[dict get $drops engine] + [dict get $drops demod]}]
  verdict "IR drop of top and engine" [expr {$total <= 3.0}] \
    [format "%.3f%% + %.3f%% = %.3f%%, limit 3%%" [dict get $drops demod] [dict get $drops engine] $total]
} else {
  verdict "IR drop of top and engine" 0 "a level's figure is missing"
}

# Compare the clock arrival at the engine boundary
# Each engine's port registers and the top's registers that talk to them must see the clock within the bar that
# signoff sets for registers on port paths, 300 ps. The four copies' clk pins must agree as closely, because one
# set of budgets serves all of them.
set skew_limit 0.300
set flat [expr {[info exists ::env(FLAT)] ? $::env(FLAT) : "build/flat"}]
foreach corner {slow fast} {
  set path $flat/$corner/engine_clock.txt
  if {![file exists $path]} {
    verdict "engine clocks at $corner" 0 "$path is missing"
    continue
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {![regexp {^# source (\w+)} [lindex $lines 0] -> source]} {
    verdict "engine clocks at $corner" 0 "$path has no header line"
    continue
  }
  if {$final && $source ne "final"} {
    verdict "engine clocks at $corner" 0 "$path comes from $source files"
    continue
  }
  set pin_arrivals {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^engine (\d) ideal$} $line -> e]} {
      verdict "engine $e clock at $corner" 0 "ideal clocks in $source timing, no tree to measure"
      continue
    }
    if {![regexp {^engine (\d) clk_pin (\S+) registers (\S+) boundary (\S+) (\S+) (\S+) top (\S+) (\S+) (\S+)$} $line \
      -> e pin registers boundary boundary_min boundary_max top top_min top_max]} {
      verdict "engine clocks at $corner" 0 "can't read '$line'"
      continue
    }
    set skew [expr {$boundary - $top}]
    verdict "engine $e boundary skew at $corner" [expr {abs($skew) <= $skew_limit}] \
      [format "%.3f ns: port registers at %.3f (%.3f to %.3f), the top's at %.3f (%.3f to %.3f)" \
        $skew $boundary $boundary_min $boundary_max $top $top_min $top_max]
    progress [format "engine %d insertion at %s: %.3f ns at clk, %.3f ns inside to its registers" \
      $e $corner $pin [expr {$registers - $pin}]]
    lappend pin_arrivals $pin
  }
  if {[llength $pin_arrivals] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
    verdict "insertion at the four clk pins at $corner" [expr {$spread <= $skew_limit}] \
      [format "spread %.3f ns" $spread]
  }
}

if {$failures} {
  progress "$failures checks failed"
  exit 1
}
progress "all checks passed"

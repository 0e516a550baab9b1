# Detailed placement

set stage detail_place
source flow/load.tcl
load_checkpoint global_place
set_dont_use $dont_use

# Put each tie cell beside the pins that it ties
# The global placer sees a tie cell as a free cell of one net and spreads it with the density. In run demod-r24
# the sample SRAM's 204 ties stood up to 870 um from their pins, east and south of the logic that fills the corner
# beside the SRAM, and after routing two SRAM inputs were over the slew limit (A_BIST_DIN[16], 0.74 ns against
# 0.60); in run demod-r22 one of those routes was over the strict antenna ratio (A_BIST_BM[16], 205.2). A tie more
# than tie_max_distance um from the centre of its load pins moves onto it, and legalization below puts it on the
# nearest free site.
set tie_max_distance 20.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each tie cell with loads and the centre of its load pins: {inst x y distance}, in database units and um
proc tie_targets {block dbu} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
    if {![llength $loads]} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
      set box [$load getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
    }
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) \
      / $dbu}]
    lappend targets [list $inst $x $y $distance]
  }
  return $targets
}

set targets [tie_targets $block $dbu]
set moved 0
set worst_before 0.0
foreach target $targets {
  lassign $target inst x y distance
  if {$distance <= $tie_max_distance} continue
  set worst_before [expr {max($worst_before, $distance)}]
  set box [$inst getBBox]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
  incr moved
}
progress [format "%d of %d tie cells moved onto their loads, from up to %.0f um away" $moved [llength $targets] \
  $worst_before]

# Repair slew, capacitance and fanout on placement parasitics
estimate_parasitics -placement
repair_design -match_cell_footprint {*}$repair_design_margins
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
set farthest 0.0
set over 0
foreach target [tie_targets $block $dbu] {
  set distance [lindex $target 3]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $tie_max_distance} {
    incr over
  }
}
progress [format "tie cells after legalization: the farthest %.1f um from its loads, %d over %.0f um" $farthest $over \
  $tie_max_distance]

# Report timing at the slow corner, with the SDC's derates and uncertainty, and the utilization
estimate_parasitics -placement
sta::redirect_string_begin
report_design_area
set design_area [string trim [sta::redirect_string_end]]
set figures [list \
  wns [sta::format_time [sta::worst_slack_cmd max] 3] \
  tns [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  hold_wns [sta::format_time [sta::worst_slack_cmd min] 3] \
  design_area_um2 [lindex $design_area 2] \
  utilization [lindex $design_area 4]]
set report [open $build/reports/detail_place.txt w]
dict for {name value} $figures {
  puts $report "$name $value"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $build/reports/detail_place_worst.txt
progress "setup wns [dict get $figures wns] ns, tns [dict get $figures tns] ns, hold wns [dict get $figures hold_wns] ns"
progress $design_area

save_checkpoint detail_place
write_def $build/detail_place.def

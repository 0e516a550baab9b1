# Repair on the routed database: an engineering change order on extracted parasitics

# Slew, capacitance, setup and hold are repaired on the parasitics of the real routes, the cells that the repair
# adds or resizes are legalized with every other cell held in place, and only the nets whose pins changed or moved
# are routed again, globally and then in detail. The stage ends as the detailed-route stage does: fill, the final
# database, netlist and extracted parasitics.

set stage route_repair
set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint routed {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Extract the routed wires, one extraction at the rules' nominal corner for both library corners
proc extract_routes {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner [get_scenes] {
    read_spef -corner $corner $::build/$name.spef
  }
}
extract_routes route_repair_routed
report_corner_slack route_repair_before

# Note each net's pins and each cell's place and master, to find the nets whose wires the repair breaks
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
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# Repair
# Fill comes out first so that new and resized cells find room, and every cell that is there now is locked while
# the detailed placer legalizes, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -match_cell_footprint -verbose
repair_timing -hold -hold_margin $route_repair_hold_margin -match_cell_footprint -verbose
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]
      && [dict get $cells_before [$inst getName]] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved or changed master
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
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
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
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
progress "[llength $moved] cells new, moved or resized; [dict size $dirty] nets to route again, $wires of them had wires"
global_route -end_incremental -congestion_report_file $build/reports/route_repair_congestion.rpt

# Route the changed nets in detail, and repair what they break of the antenna rules
set route_args {}
if {[info exists detail_route_iterations]} {
  lappend route_args -droute_end_iter $detail_route_iterations
}
detailed_route -output_drc $build/reports/route_repair_drc.rpt -verbose 1 {*}$route_args
if {[check_antennas]} {
  progress "antenna repair"
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $build/reports/route_repair_drc.rpt -verbose 1 {*}$route_args
}
tee -file $build/reports/route_repair_antennas.txt {
  check_antennas
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set markers 0
if {[file exists $build/reports/route_repair_drc.rpt]} {
  set channel [open $build/reports/route_repair_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
progress "$markers routing markers"

save_checkpoint final
write_def $build/final.def
write_verilog $build/final.v
progress "wrote $build/final.odb, final.def and final.v"

# Time on the extracted routes after the repair
extract_routes final
report_corner_slack route_repair
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $build/reports/route_repair_worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/reports/route_repair_hold_worst.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/route_repair_electrical.txt
sta::redirect_string_begin
report_design_area
progress [string trim [sta::redirect_string_end]]

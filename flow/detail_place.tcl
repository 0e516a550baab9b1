# Detailed placement

set stage detail_place
source flow/load.tcl
load_checkpoint global_place
set_dont_use $dont_use

# Repair slew, capacitance and fanout on placement parasitics
estimate_parasitics -placement
repair_design -match_cell_footprint {*}$repair_design_margins
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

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

# Second route of the nets that the repair stage left shorted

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
if {![llength $marked]} {
  progress "no net with markers after the repair stage"
  exit
}

foreach name $marked {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} {
    error "$name: a second route takes one driver and its loads, and no port"
  }
  set_l_guides $net 1 1 1
}
progress "[llength $marked] nets with new guides: $marked"

detailed_route -output_drc $build/reports/route_fix_drc.rpt -verbose 1 -droute_end_iter $detail_route_iterations
set markers [count_markers $build/reports/route_fix_drc.rpt]
progress "$markers routing markers"
tee -file $build/reports/route_fix_antennas.txt {
  check_antennas
}

write_final

# Extract the final routes for the hand-off SPEF, after the files are written
extract_routes final

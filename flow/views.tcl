# Abstract and timing views of a hardened level

# One session writes one corner's Liberty, because with several corners loaded every view gets the slow corner's
# clock-to-output. The slow session writes the abstract too.
set stage views
source flow/load.tcl
set corner $::env(CORNER)
set source [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "final"}]
file mkdir $build/views

# Read the block without port drivers, which the top counts itself
# The routed block is timed with its tree and extracted wires. The placed one, which lets a top start before its
# engine is routed, has ideal clocks and placement estimates.
set writing_views 1
set routed [expr {$source eq "final"}]
set ::clock_tree_built $routed
read_db $build/$source.odb
read_libraries $corner
read_sdc constraints/${level}_func.sdc
if {$routed} {
  # Sign-off's extraction with the corner's capacitance scale (extract_routes, flow/load.tcl), in files of the
  # session's own
  extract_routes views_$corner
  read_corner_spefs views_$corner $corner
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Free the mode inputs, so that one view serves the top in both modes
# The functional SDC holds scan_en and test_mode at 0, which would drop the scan paths from the view.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
progress "wrote $build/views/${top}_$corner.lib from $source.odb"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef

  # Open the supply layer to the top's signals
  # The abstract blocks every layer that the block uses, Metal5 too, where the block has nothing but its supply
  # straps. Those are pins of the abstract already, so the obstruction on that layer goes, and the top routes
  # over the block between the straps.
  # Give each signal pin the antenna figures of the cells behind it
  # OpenROAD's abstract has none, so at the top a long wire into an engine input was counted against no gate: the
  # kit's antenna deck, stricter copy, read a Metal4 ratio of 403 at an engine 2 input in the GDS of run demod-r7,
  # where the flow's own check had passed. An input pin gets the summed gate area of the cell inputs on its net,
  # an output pin the diffusion area of its driver, from the cell library's LEF.
  set cell_areas [lef_antenna_areas $cell_lef]
  set pin_areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set direction [$bterm getIoType]
    set area 0.0
    foreach iterm [$net getITerms] {
      set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $cell_areas $key]} continue
      lassign [dict get $cell_areas $key] gate diff
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        set area [expr {$area + $gate}]
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        set area [expr {$area + $diff}]
      }
    }
    if {$area > 0} {
      dict set pin_areas [$bterm getName] [list $direction $area]
    }
  }

  set channel [open $build/views/$top.lef]
  set lines {}
  set in_obstruction 0
  set skipping 0
  set dropped 0
  set pin ""
  set annotated 0
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set in_obstruction 1 }
      END { set in_obstruction 0; set skipping 0; set pin "" }
      LAYER { set skipping [expr {$in_obstruction && [lindex $words 1] eq $supply_layer}] }
      PIN { set pin [lindex $words 1] }
    }
    if {$skipping} {
      incr dropped
      continue
    }
    lappend lines $line
    if {$pin ne "" && [lindex $words 0] eq "USE" && [dict exists $pin_areas $pin]} {
      lassign [dict get $pin_areas $pin] direction area
      if {$direction eq "INPUT"} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $area]
      } else {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $area]
      }
      incr annotated
    }
  }
  close $channel
  if {!$dropped} {
    error "no $supply_layer obstruction in the abstract"
  }
  if {$annotated != [dict size $pin_areas]} {
    error "antenna figures for [dict size $pin_areas] pins, $annotated written"
  }
  set channel [open $build/views/$top.lef w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  progress "wrote $build/views/$top.lef, open on $supply_layer between the supply straps, with antenna figures on\
    $annotated pins"
}

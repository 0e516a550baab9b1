# Top outline, macros, keep-out and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and hierarchy
proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set banks [instances_of $bank_master u_crossbar.*]
set symbol_buffers [instances_of $bank_master u_back_end.*]
set sample_sram [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set engines [instances_of hyp_engine]
if {[llength $banks] != 8 || [llength $symbol_buffers] != 2 || [llength $sample_sram] != 1 || [llength $engines] != 4} {
  error "expected 8 banks, 2 symbol buffers, 1 sample SRAM and 4 engines"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [master_size [lindex $engines 0]] engine_width engine_height
set sample_length [lindex [master_size [lindex $sample_sram 0]] 0]

# Flat cell and macro area
# Utilization counts the cells of both levels with scan flops, before the tree and repair, and the SRAMs, over the
# core less the keep-out.
proc level_figure {level name} {
  set report [open build/$level/reports/floorplan_area.txt]
  set figures [read $report]
  close $report
  return [dict get $figures $name]
}
set engine_cells [level_figure engine cell_area_with_scan]
set sram_area 0.0
foreach inst [concat $banks $symbol_buffers $sample_sram] {
  lassign [master_size $inst] width height
  set sram_area [expr {$sram_area + $width * $height}]
}
set flat_area [expr {$cell_area + [llength $engines] * $engine_cells + $sram_area}]
progress [format "flat area %.0f um2: top cells %.0f, engine cells 4 x %.0f, SRAMs %.0f" \
  $flat_area $cell_area $engine_cells $sram_area]

# The south strip
# The south engines' buses run along the strip between them and the south bank row to the bank gaps, beside the
# registers that the engines and banks share. In run demod-r18 the repair's buffers there took its last
# horizontal tracks: all 18 markers of the final session were Metal5 shorts in and above that strip, then 50 um
# between the engines' top and the banks. The strip takes 20 um more, which the bank stack had left below the
# keep-out (21.06 um in demod-r18), so the outline stays.
set south_strip [expr {$strip + 20.0}]

# Margins and the west column
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set west_column 180.0

# Bank gaps, west to east
# Every wire between the north strip and the channel, and between the channel and the south strip, crosses a bank
# row in the west column or in a gap, since the banks block Metal2 and Metal4. On the placed top of run demod-r3,
# 720 nets cross the north row and 554 the south row, and about 390 of the north row's want the first gap, beside
# the control and register logic, against about 200 for the second and 15 for the third. The gaps are sized to
# that demand within the outline.
set bank_gaps {90.0 65.0 44.0}
set bank_gap_sum [tcl::mathop::+ {*}$bank_gaps]

# Outline
# The outline is fixed at RTL freeze: 3152 x 1970 um with a keep-out of a quarter of the width on each side at the
# north-east corner, so the keep-out starts at x = 0.75 W and y = 0.375 W. The floorplan stops when the outline no
# longer holds the design, that is when W is less than any of
#   by area:    (W - 2 mx) (W / 1.6 - 2 my) - (W / 4 - mx) (W / 4 - my) >= flat area / utilization
#   by banks:   W >= 2 mx + west column + 4 bank width + the bank gaps + halo
#   by engines: 0.75 W >= mx + west column + bank width + first gap + bank width / 2 + engine width + engine gap / 2 + halo
#               (each engine row is centred on the second bank of its row and ends west of the keep-out)
#   by stack:   0.375 W >= my + engine height + south strip + 4 halo + 2 bank height + channel
#               (the bank array reaches under the keep-out, so all of it ends below the keep-out's lower edge)
set die_width 3152.0
set die_height 1970.0
set keepout_x [expr {$die_width - $die_width / 4}]
set keepout_y [expr {$die_height - $die_width / 4}]
proc usable_core {width} {
  set height [expr {$width / 1.6}]
  set keepout [expr {$width / 4}]
  return [expr {($width - 2 * $::margin_x) * ($height - 2 * $::margin_y) \
    - ($keepout - $::margin_x) * ($keepout - $::margin_y)}]
}
set width_by_area 1000.0
while {[usable_core $width_by_area] < $flat_area / $utilization} {
  set width_by_area [expr {$width_by_area + 1.0}]
}
set width_by_banks [expr {2 * $margin_x + $west_column + 4 * $bank_width + $bank_gap_sum + $halo}]
set width_by_engines [expr {($margin_x + $west_column + $bank_width + [lindex $bank_gaps 0] + $bank_width / 2 + $engine_width + $engine_gap / 2 + $halo) / 0.75}]
set stack_height [expr {$margin_y + $engine_height + $south_strip + 4 * $halo + 2 * $bank_height + $channel}]
set width_by_stack [expr {$stack_height / 0.375}]
progress [format "die %.2f x %.2f um, keep-out from (%.2f, %.2f); width needed by area %.0f, banks %.0f, engines %.0f, stack %.0f um" \
  $die_width $die_height $keepout_x $keepout_y $width_by_area $width_by_banks $width_by_engines $width_by_stack]
foreach {name width} [list "the flat area" $width_by_area "the bank row" $width_by_banks "the engine row" $width_by_engines \
  "the bank stack" $width_by_stack] {
  if {$width > $die_width} {
    error [format "the fixed outline is %.0f um wide, less than the %.0f um that %s needs" $die_width $width $name]
  }
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_cell_tracks

# Vertical stack
# From the south edge: south engines, their strip, halo, south bank row, halo, channel, halo and north bank row.
# The north engines stand at the north edge, so the control strip lies between them and the north bank row. The
# north engines' buses jog through that strip to their bank gaps, beside the control and register logic.
set south_banks_y [expr {$margin_y + $engine_height + $south_strip + $halo}]
set north_banks_y [expr {$south_banks_y + $bank_height + 2 * $halo + $channel}]
set stack_top [expr {$north_banks_y + $bank_height + $halo}]
set north_engines_y [expr {floor(($die_height - $margin_y - $engine_height) / $row_height) * $row_height}]
progress [format "bank stack ends at %.2f um, %.2f um below the keep-out" $stack_top [expr {$keepout_y - $stack_top}]]
if {$north_engines_y < $stack_top + $strip} {
  error "the north engines do not fit above the bank stack"
}

# Bank array
# Two rows of four with their pins facing each other across the channel: the north row R0 (pins down), the south
# row MX (pins up). Banks 0 to 3 form the north row, 4 to 7 the south row, west to east.
set banks_x [expr {$margin_x + $west_column}]
set column_x [list $banks_x]
foreach gap $bank_gaps {
  lappend column_x [expr {[lindex $column_x end] + $bank_width + $gap}]
}
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_fixed $inst $x $north_banks_y R0
  } else {
    place_fixed $inst $x $south_banks_y MX
  }
}

# Engines
# Two rows of two, each row centred on its second bank, so that both engines of a row stand over a bank gap at the
# same distance from their middles. The north engines are R0 and the south engines MX, which turns their pins to
# the banks.
set row_middle [expr {[lindex $column_x 1] + $bank_width / 2}]
set engine_space [expr {floor($engine_gap / $site_width) * $site_width}]
set west_x [expr {floor(($row_middle - $engine_space / 2 - $engine_width) / $site_width) * $site_width}]
foreach inst $engines index {0 1 2 3} {
  set x [expr {$west_x + ($index % 2) * ($engine_width + $engine_space)}]
  if {$index < 2} {
    place_fixed $inst $x $north_engines_y R0
  } else {
    place_fixed $inst $x $margin_y MX
  }
}
progress [format "engines %.2f x %.2f um, %.2f um apart; bank columns at x = %s um" $engine_width $engine_height \
  $engine_space [join [lmap x $column_x {format %.2f $x}] {, }]]
set engines_east [expr {$west_x + 2 * $engine_width + $engine_space}]

# Sample SRAM
# In the north-west corner, west of the north engines, turned R90 so that its pins face east toward the correlator.
# The west column beside the bank rows then stays free for the wires between the north and south halves. A lane of
# 40 um between it and the west edge is left for pins on the edge behind it.
set sample_lane 40.0
set sample_y [expr {floor(($die_height - $margin_y - $sample_length) / $row_height) * $row_height}]
place_fixed [lindex $sample_sram 0] [expr {$margin_x + $sample_lane}] $sample_y R90

# Symbol buffers
# In the south-east under the keep-out, next to the soft-bit pins, one above the other with their pins facing each
# other across the symbol channel: the lower one MX, the upper one R0.
set symbols_x [expr {$die_width - $margin_x - $halo - $bank_width}]
set soft_lane 40.0
set lower_y [expr {$margin_y + $halo}]
set upper_y [expr {$lower_y + $bank_height + 2 * $halo + $symbol_channel}]
place_fixed [lindex $symbol_buffers 0] $symbols_x $lower_y MX
place_fixed [lindex $symbol_buffers 1] $symbols_x $upper_y R0
if {$upper_y + $bank_height + $halo > $south_banks_y - $halo} {
  error "the symbol buffers do not fit under the south bank row"
}
if {$engines_east + 2 * $halo + $soft_lane > $symbols_x} {
  error "the soft-bit pins do not fit between the south engines and the symbol buffers"
}

# Halos
foreach inst [concat $banks $symbol_buffers $sample_sram $engines] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}

# Bank gaps
# The gaps carry the wires that cross a bank row, so no cell stands in them, however wide they are.
foreach row_y [lsort -integer -unique [lmap inst $banks {expr {[[$inst getBBox] yMin]}}]] {
  set row {}
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMin] == $row_y} {
      lappend row [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set row [lsort -integer -index 0 $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    create_blockage -region [list [expr {double([lindex $west 1]) / $dbu}] [expr {double($row_y) / $dbu}] \
      [expr {double([lindex $east 0]) / $dbu}] [expr {double([lindex $west 2]) / $dbu}]]
  }
}

# Keep-out
# No rows, cells or routing from Metal1 to TopMetal1 in the corner. Only TopMetal2 supply straps cross it.
set keepout [list $keepout_x $keepout_y $die_width $die_height]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  create_obstruction -region $keepout -layer $layer
}

# Rows
# Cut them under the macros and their halos, drop slivers that no strap reaches, and shorten those that reach
# into the keep-out.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30.0
set keepout_x_dbu [expr {round($keepout_x * $dbu)}]
set keepout_y_dbu [expr {round($keepout_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y_dbu || [$box xMax] <= $keepout_x_dbu} continue
  if {[$box xMin] >= $keepout_x_dbu} {
    odb::dbRow_destroy $row
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_x_dbu - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
}

# Pins
# The west edge carries the clock and resets in its middle and the samples and scan in its south half. AXI4-Lite
# and irq leave on the north edge between the sample SRAM and the north-west engine, above the register logic,
# which departs from the floorplan requirement (signoff/pending, pin_edges). On the west edge they must stand below
# the sample SRAM, which blocks every layer below TopMetal1 along the rest of its north half, and there their wires
# and the register logic fill the passage between the SRAM and bank 0 that the wires between the halves need. Runs
# demod-r25 and demod-r26 overflowed by 358 and 247 at global route with setup at -3.89 and -3.63 ns, and a probe
# without the lane by 52 at -2.59 ns, against 7 at -0.83 ns with the pins here (a probe on demod-r26's netlist).
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "no port $pattern"
    }
    lappend names {*}[lsort -dictionary [lmap port $ports {get_full_name $port}]]
  }
  return $names
}

# Spread pins evenly along an edge segment, alternating two layers
proc place_edge_pins {names layers edge start end} {
  set pitch [expr {($end - $start) / [llength $names]}]
  set grid [expr {$edge eq "west" ? 0.42 : $::site_width}]
  set index 0
  foreach name $names {
    set along [expr {round(($start + ($index + 0.5) * $pitch) / $grid) * $grid}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size {1.0 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size {0.2 1.0} -force_to_die_boundary }
      north {
        place_pin -pin_name $name -layer $layer -location [list $along $::die_height] -pin_size {0.2 1.0} \
          -force_to_die_boundary
      }
    }
    incr index
  }
}

set middle [expr {$die_height / 2}]
set axi [port_names {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq}]
set sample_east [expr {double([[[lindex $sample_sram 0] getBBox] xMax]) / $dbu}]
place_edge_pins $axi {Metal2 Metal4} north [expr {$sample_east + $halo + 20.0}] [expr {$west_x - $halo - 20.0}]
place_edge_pins [port_names {clk reg_phase rst_n reg_rst_n}] {Metal3 Metal5} west [expr {$middle - 20.0}] [expr {$middle + 20.0}]
set front [port_names {sample_valid sample_i sample_q scan_en test_mode scan_in scan_out}]
place_edge_pins $front {Metal3 Metal5} west $margin_y [expr {$middle - 40.0}]
set soft [port_names {soft_valid soft_ready soft_data soft_last}]
place_edge_pins $soft {Metal2 Metal4} south [expr {$engines_east + $halo}] [expr {$symbols_x - $halo}]
progress "[llength [$block getBTerms]] pins placed"

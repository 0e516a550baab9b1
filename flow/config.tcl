# Kit views and common settings

set level $::env(LEVEL)
set build build/$level
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views, as the platform and the SRAM kit ship them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Capacitance scale of the extraction at each corner that is not nominal, as sign-off's (extract_routes in
# flow/load.tcl)
set extraction_c_scale {slow 1.12 fast 0.88}

proc cell_lib {corner} {
  return $::platform/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib
}

# Take a macro's views from the SRAM kit first. The platform's copy of the 64x64 Liberty gives A_DOUT a
# capacitance limit of "6.4e-14" pF, which stops the resizer.
proc macro_lef {macro} {
  foreach folder [list $::sram_kit $::platform] {
    if {[file exists $folder/lef/$macro.lef]} { return $folder/lef/$macro.lef }
  }
  error "no LEF for $macro"
}

proc macro_lib {macro corner} {
  foreach folder [list $::sram_kit $::platform] {
    set found [glob -nocomplain $folder/lib/${macro}_${corner}_*.lib]
    if {[llength $found] == 1} { return [lindex $found 0] }
  }
  error "no $corner Liberty for $macro"
}

# Cells the tools must not pick
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Scan twins of the mapped flops
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Floorplan figures that both levels use
# The banks and symbol buffers are two-port 512x32 SRAMs. An engine's height follows from the south-east corner of
# the top, where the two symbol buffers stand beside the south engines and their strip.
set site_width 0.48
set row_height 3.78
set utilization 0.52
set bank_width 685.49
set bank_height 219.77
set bank_gap 45.0
set halo 10.0
set strip 40.0
set channel 150.0
set symbol_channel 40.0
set engine_gap 40.0

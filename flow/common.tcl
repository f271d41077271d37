# Shared steps of the layout scripts

# Read the slow corner, cells and macros
proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_SLOW_LIBS)] {
    read_liberty $lib
  }
}

# Wire values for estimates: the platform's layers, with the cuts at the technology LEF's resistance, as the
# extraction and sign-off take them (the platform's own file has a tenth of it)
proc set_rc_values {} {
  set cuts {}
  foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend cuts $layer [[[ord::get_db_tech] findLayer $layer] getResistance]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer ohms} $cuts {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    puts "RC: $layer $ohms ohm a cut"
  }
}

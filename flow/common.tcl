# Shared steps of the layout scripts

# Read the slow corner, cells and macros
proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_SLOW_LIBS)] {
    read_liberty $lib
  }
}

# Detailed routing of ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the global routes at the slow corner
read_libraries
read_db $::env(RESULTS_DIR)/5_groute.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
set_rc_values
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the tracks, repairing antennas on the way
set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# Count what the router left
write_route_summary $reports/route_drc.rpt $reports/route_summary.txt ROUTE

write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def

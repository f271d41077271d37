# Global routing of ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the clock tree at the slow corner, with the port budgets of the built tree
read_libraries
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
set_rc_values
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Route the signals on Metal1 to Metal5. The round limit stops a route that does not converge.
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set routed [expr {![catch {global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -early_end $::env(GRT_EARLY_END) \
  -congestion_report_file $reports/groute_congestion.rpt} message]}]
if {!$routed} {
  puts "GROUTE: global routing failed: $message"
  write_db $::env(RESULTS_DIR)/5_groute_failed.odb
}

# Repair setup and hold on the global routes, and route the changed nets again
estimate_parasitics -global_routing
puts [format "GROUTE: before repair setup %.3f ns, tns %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
if {$routed && $::env(GRT_REPAIR)} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN)
  repair_hold $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}
if {!$routed} {
  error "GROUTE: global routing did not converge in $::env(GRT_CONGESTION_ITERATIONS) rounds"
}

# Hand the repaired netlist to a session of its own, which routes every net again. The incremental route only fits the
# changed nets around the others. Routed again in this session, the repaired netlists of four runs kept up to 6 more
# overflowing gcell edges than a fresh session left, and never fewer.
write_db $::env(RESULTS_DIR)/5_groute_repaired.odb

# Timing ECO of the routed ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the routed design at the session's corners, with the wires extracted from its DEF and scaled to each corner. The
# release flow takes slow and fast in one session. With ECO_SPLIT, a fast session repairs hold first and a slow session
# then repairs the rest, because port budgets that follow the tree mix the corners' latencies in a session of both.
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
if {"slow" in $corners} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
}
if {"fast" in $corners} {
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}
read_db $::env(ECO_INPUT)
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
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_route_$corner.spef
}

set reports $::env(REPORTS_DIR)
set summary [open $reports/[expr {$::env(ECO_PHASE) eq "hold" ? "eco_summary_hold.txt" : "eco_summary.txt"}] w]
proc record_slack {step} {
  global summary
  set line [format "%-8s setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f" $step \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  puts $summary $line
  flush $summary
  puts "ECO: $line"
}
record_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_before.rpt

# Repair limits, hold with a margin at both corners, and setup, then route the changed nets
global_route -start_incremental

# Repair hold alone at the fast corner, and leave the rest to the slow session
if {$::env(ECO_PHASE) eq "hold"} {
  repair_hold $::env(ECO_HOLD_SLACK_MARGIN)
  global_route -end_incremental
  record_slack repaired
  close $summary
  write_db $::env(RESULTS_DIR)/6_eco_hold.odb
  exit
}

# Repair the limits with no cell weaker than sg13g2_buf_2. A sg13g2_buf_1 that this repair put on a net through the crowded
# channel between FF1 and FF4 drove 325.8 fF at sign-off's slow corner once the ECO's own route had detoured the net, over
# its 300 fF limit. The hold repair below may still take sg13g2_buf_1.
set_dont_use sg13g2_buf_1
repair_design
unset_dont_use sg13g2_buf_1
repair_hold $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
write_route_summary $reports/eco_drc.rpt $reports/eco_route_summary.txt ECO
record_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_after.rpt
close $summary

write_db $::env(RESULTS_DIR)/6_eco.odb

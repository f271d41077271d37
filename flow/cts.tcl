# Clock tree of ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the placement at the slow corner
read_libraries
read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_rc_values
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# Derate cells and nets by 5%
proc set_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}
set_derates

# Record the worst slacks of a step
set reports $::env(REPORTS_DIR)
set summary [open $reports/cts_summary.txt w]
proc record_slack {step} {
  global summary
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts $summary [format "%-12s setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f" $step $setup $tns $hold]
  flush $summary
  puts [format "CTS: %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $step $setup $tns $hold]
}

estimate_parasitics -placement
record_slack ideal

# Count the clock gates and the test clock muxes, which must stay as they are
proc clock_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match {u_clkrst.u_*clk_mux.u_cell} $name]} {
      lappend names $name
    }
  }
  return [lsort $names]
}
set clock_cells [clock_cells]
puts "CTS: [llength $clock_cells] clock gates and muxes"

# Build the trees with the fanout limit of the library at the leaves
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones
report_cts -out_file $reports/cts_tree.rpt

# Clock the SRAMs ahead of their read data registers, and keep the taps through the repairs
source $::env(FLOW_DIR)/cts_sram_clock.tcl

# Hang the lane array's and the state unit's clock gates on one net
source $::env(FLOW_DIR)/cts_gate_balance.tcl

# Order the scan chains again by clock leaf
source $::env(FLOW_DIR)/scan_reorder.tcl
detailed_placement
set_dont_touch [get_cells sram_clock_tap_*]

# Budget the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
set_derates
estimate_parasitics -placement
record_slack tree

# Clock the input port registers from a tree of their own, ahead of the mean arrival, and read the port budgets again
source $::env(FLOW_DIR)/cts_port_clock.tcl
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
set_derates
estimate_parasitics -placement
record_slack ports

# Repair setup, give the slack that paths have to spare back to area and power, then repair hold with a margin for the
# SRAM inputs
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
record_slack recovered
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
record_slack repaired

# Check that the muxes and clock gates are still in place
if {[clock_cells] ne $clock_cells} {
  error "CTS: the clock gates or muxes changed"
}
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# Skew and insertion delay per clock
set clocks_report [open $reports/cts_clocks.rpt w]
foreach clock {clk cfg_clk test_clk} {
  puts $clocks_report "==== $clock"
  foreach command [list [list report_clock_latency -clock $clock -digits 3] \
      [list report_clock_skew -clock $clock -digits 3] [list report_clock_skew -hold -clock $clock -digits 3]] {
    with_output_to_variable text $command
    puts $clocks_report $text
  }
}
close $clocks_report

# Read paths of the SRAMs, with the clock latency at both ends
set macro_report [open $reports/cts_macros.rpt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    with_output_to_variable text [list report_checks -path_delay max -from [get_cells $name] -format full_clock_expanded -digits 3]
    puts $macro_report $text
  }
}
close $macro_report

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/cts_hold_paths.rpt
close $summary
report_design_area

# Fill, extraction and final views of ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the routed design at the slow corner
read_libraries
read_db $::env(RESULTS_DIR)/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Fill the rows with filler cells only, since the decap cells break Metal1 spacing beside routed wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the views before extraction
set results $::env(RESULTS_DIR)
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $results/6_final_pg.v

# Extract and time at the slow corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $results/6_final.spef
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/final_hold_paths.rpt
set summary [open $reports/final_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $summary
puts "FINAL: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns at the slow corner"

# Insertion delay and skew per clock on the extracted wires
set clocks_report [open $reports/final_clocks.rpt w]
foreach clock {clk cfg_clk test_clk} {
  puts $clocks_report "==== $clock"
  foreach command [list [list report_clock_latency -clock $clock -digits 3] [list report_clock_skew -clock $clock -digits 3] \
      [list report_clock_skew -hold -clock $clock -digits 3]] {
    with_output_to_variable text $command
    puts $clocks_report $text
  }
}
close $clocks_report

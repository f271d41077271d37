# Synthesis of ifb

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the slow corner, cells first and macros last
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}

# Read the technology LEF so that wire loads come from the layers
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Bar cells that must not appear
set_dont_use -quiet $::env(DONT_USE_CELLS)

# Keep every register of the source, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources
read_rtl -top $::env(DESIGN_NAME) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Keep the inner stages, which guide the equivalence check
file delete -force $results/1_synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages

write_netlist $results/1_synth.v
file copy -force $::env(SDC_FILE) $results/1_synth.sdc

report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 > $reports/synth_checks.rpt
report_wns > $reports/synth_wns.rpt
report_tns >> $reports/synth_wns.rpt

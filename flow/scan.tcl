# Scan chains of ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the placement at the slow corner
read_libraries
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_rc_values
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stitch the chains and build the scan enable tree
source $::env(FLOW_DIR)/scan_stitch.tcl
check_placement -verbose
report_design_area

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
write_verilog $::env(RESULTS_DIR)/3_scan.v

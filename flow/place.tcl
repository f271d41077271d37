# Placement of ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the floorplan at the slow corner
read_libraries
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_rc_values
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# With PLACE_ROUTING_RESERVES, the placer's own global routes keep the layer reserves of global routing, or those of
# PLACE_LAYER_ADJUSTMENTS where it is given
if {$::env(PLACE_ROUTING_RESERVES)} {
  set place_adjustments $::env(ROUTING_LAYER_ADJUSTMENTS)
  if {$::env(PLACE_LAYER_ADJUSTMENTS) ne ""} {
    set place_adjustments $::env(PLACE_LAYER_ADJUSTMENTS)
  }
  foreach {layer adjustment} $place_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Place globally, timing-driven unless that fails to converge
set density $::env(PLACE_DENSITY)
set options [list -density $density]
if {$::env(GPL_SEED) ne ""} {
  lappend options -random_seed $::env(GPL_SEED)
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
  if {$::env(GPL_RC_METRIC) ne ""} {
    lappend options -routability_target_rc_metric $::env(GPL_RC_METRIC)
  }
  if {$::env(GPL_INFLATION) ne ""} {
    lappend options -routability_inflation_ratio_coef $::env(GPL_INFLATION)
  }
}
# Hold the read-out registers of the memories in front of their data pins while placing
source $::env(FLOW_DIR)/place_anchors.tcl
set timing_driven $::env(GPL_TIMING_DRIVEN)
if {$timing_driven} {
  if {[catch {global_placement -timing_driven {*}$options} message]} {
    puts "PLACE: timing-driven global placement failed ($message), placing without timing"
    set timing_driven 0
  }
}
if {!$timing_driven} {
  global_placement {*}$options
}
puts "PLACE: global placement timing_driven=$timing_driven options=$options"

place_anchors_release

# Buffer the ports, then repair slew, load and fanout and legalize
buffer_ports

# Buffer the inputs that buffer_ports leaves out, beside their pins. The scan ports get theirs where the chains are stitched.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name [unbuffered_ports {scan_in* scan_out*}] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} {
    error "PLACE: output $name has no buffer"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set stem [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] -buffer_name port_buffer_$stem \
    -net_name port_buffer_${stem}_net -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  puts "PLACE: buffered input $name"
}
estimate_parasitics -placement
repair_design

# Keep the input port nets as they are, since setup repair removed the reset port's buffer in the clock tree step once.
# Output port nets stay free, because the scan chains take links from them, and so do the clock ports, which the
# clock tree step buffers.
set clock_ports [clock_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}
      && ![string match scan_* [$bterm getName]] && [$bterm getName] ni $clock_ports} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/place_hold_paths.rpt
set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"

# Utilization: cell area without fill over the core less the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
close $summary
report_design_area

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# Density and congestion by region of the floorplan
source $::env(FLOW_DIR)/regions.tcl

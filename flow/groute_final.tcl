# Global routing of the repaired ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the repaired netlist at the slow corner, with the port budgets of the built tree
read_libraries
read_db $::env(RESULTS_DIR)/5_groute_repaired.odb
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

# Route every net on Metal1 to Metal5 with the same rounds against congestion
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set routed [expr {![catch {global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -early_end $::env(GRT_EARLY_END) \
  -congestion_report_file $reports/groute_congestion.rpt} message]}]
if {!$routed} {
  puts "GROUTE: global routing of the repaired netlist failed: $message"
}

# Wire length by layer
with_output_to_variable text {report_wire_length -summary -global_route}
set wire_report [open $reports/groute_wire_length.rpt w]
puts $wire_report $text
close $wire_report
puts $text

# Overflow by layer over the whole die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set summary [open $reports/groute_summary.txt w]
puts $summary "routed $routed"
foreach layer $layers {
  set overflow 0
  set excess 0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set extra [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$extra > 0} {
        incr overflow
        set excess [expr {$excess + $extra}]
      }
    }
  }
  puts $summary [format "overflow_%s gcells %d tracks %.0f" [$layer getName] $overflow $excess]
}

# Regions of the floorplan from the placed macros
source $::env(FLOW_DIR)/floorplan_regions.tcl
dict set regions macro_island [list $island]

proc region_of {x y} {
  global regions
  foreach name {macro_island centre_band column_gaps channels} {
    foreach box [dict get $regions $name] {
      lassign $box a b c d
      if {$x >= $a && $x < $c && $y >= $b && $y < $d} {
        return $name
      }
    }
  }
  return elsewhere
}

# Overflow by region, Metal2 to Metal5 as at placement
set names {centre_band column_gaps channels macro_island elsewhere}
foreach name $names {
  dict set demand $name [list 0.0 0.0 0.0 0]
}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set gx [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set gy [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
    set name [region_of $gx $gy]
    lassign [dict get $demand $name] usage capacity worst overflow
    foreach layer [lrange $layers 1 end] {
      set cap [$grid getCapacity $layer $i $j]
      set use [$grid getUsage $layer $i $j]
      set usage [expr {$usage + $use}]
      set capacity [expr {$capacity + $cap}]
      if {$cap > 0} {
        set worst [expr {max($worst, double($use) / $cap)}]
      }
      if {$use > $cap} {
        incr overflow
      }
    }
    dict set demand $name [list $usage $capacity $worst $overflow]
  }
}
set region_report [open $reports/groute_regions.txt w]
puts $region_report [format "%-14s %12s %12s %10s" region routing_use worst_gcell overflows]
foreach name $names {
  lassign [dict get $demand $name] usage capacity worst overflow
  puts $region_report [format "%-14s %11.1f%% %11.1f%% %10d" $name \
    [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] [expr {100.0 * $worst}] $overflow]
}
close $region_report
set region_report [open $reports/groute_regions.txt]
puts [read $region_report]
close $region_report

# Report timing on the global routes
estimate_parasitics -global_routing
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/groute_hold_paths.rpt
set clocks_report [open $reports/groute_clocks.rpt w]
foreach clock {clk cfg_clk test_clk} {
  puts $clocks_report "==== $clock"
  foreach command [list [list report_clock_latency -clock $clock -digits 3] [list report_clock_skew -clock $clock -digits 3]] {
    with_output_to_variable text $command
    puts $clocks_report $text
  }
}
close $clocks_report

if {!$routed} {
  error "GROUTE: global routing did not converge in $::env(GRT_CONGESTION_ITERATIONS) rounds"
}
write_db $::env(RESULTS_DIR)/5_groute.odb

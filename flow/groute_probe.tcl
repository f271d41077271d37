# Global routing probe on the rail stacks

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Load the global routes at the slow corner, as the global routing step leaves them
read_libraries
read_db $::env(RESULTS_DIR)/5_groute.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
set_rc_values
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Find the stacks from the Metal1 rails to the TopMetal1 straps, and the gcell columns that hold them
set stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[regexp {^via[1-5]_[2-6]_10000_} [$via getName]]} {
          lappend stacks $box
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal3" && [$box getDX] < $dbu} {
        lappend stacks $box
      }
    }
  }
}
set stack_columns [dict create]
foreach box $stacks {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set stack_columns [expr {[lsearch -sorted -integer -bisect $grid_x $x]}] 1
}
if {[llength $stacks] == 0} {
  error "PROBE: no rail stacks found under the 10 um TopMetal1 straps"
}
puts "PROBE: [llength $stacks] stack shapes in [dict size $stack_columns] gcell columns"

# Take away all stacks, or those of every other strap of a net, alternating from rail to rail
set mode $::env(PROBE_STACKS)
set removed 0
foreach box $stacks {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set rail [expr {int(round(($y - $core_y0) / 3.78))}]
  set strap [expr {int(floor(($x - $core_x0) / 120.0))}]
  switch $mode {
    keep {set drop 0}
    half {set drop [expr {(($rail / 2) + $strap) % 2}]}
    none {set drop 1}
    default {error "PROBE: PROBE_STACKS is $mode, not keep, half or none"}
  }
  if {$drop} {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "PROBE: stacks $mode, $removed shapes taken away"

# Route every net again with the flow's reserves and rounds
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(REPORTS_DIR)
set routed [expr {![catch {global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -early_end $::env(GRT_EARLY_END) \
  -congestion_report_file $reports/groute_probe_${mode}_congestion.rpt} message]}]

# Count the overflow by layer, and how much of it lies in a stack column or next to one
set summary [open $reports/groute_probe_$mode.txt w]
puts $summary "stacks $mode"
puts $summary "routed $routed"
set total 0
set by_stack 0
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set overflow 0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
        incr overflow
        incr total
        if {[dict exists $stack_columns $i] || [dict exists $stack_columns [expr {$i - 1}]] \
            || [dict exists $stack_columns [expr {$i + 1}]]} {
          incr by_stack
        }
        puts $summary [format "gcell %s x %.1f y %.1f" $name [expr {[lindex $grid_x $i] / double($dbu)}] \
          [expr {[lindex $grid_y $j] / double($dbu)}]]
      }
    }
  }
  puts $summary "overflow_$name gcells $overflow"
}
puts $summary "overflow_total $total"
puts $summary "overflow_by_stack_columns $by_stack"
close $summary
set summary [open $reports/groute_probe_$mode.txt]
puts [read $summary]
close $summary
if {!$routed} {
  error "PROBE: global routing did not converge: $message"
}

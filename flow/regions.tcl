# Density and congestion by region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Build the regions from the placed macros
source $::env(FLOW_DIR)/floorplan_regions.tcl

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}
proc in_region {boxes island x y} {
  foreach box $boxes {
    lassign $box a b c d
    if {$x >= $a && $x < $c && $y >= $b && $y < $d} {
      if {$island ne "" && [overlap $island [list $x $y [expr {$x + 1}] [expr {$y + 1}]]] > 0} {
        return 0
      }
      return 1
    }
  }
  return 0
}

# Free area: the rows inside each region
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set free [dict create]
set used [dict create]
dict for {name boxes} $regions {
  set area 0.0
  foreach box $boxes {
    foreach row $row_boxes {
      set area [expr {$area + [overlap $box $row]}]
    }
  }
  if {$name eq "centre_band"} {
    foreach row $row_boxes {
      set area [expr {$area - [overlap $island $row]}]
    }
  }
  dict set free $name $area
  dict set used $name 0.0
}

# Cell area by the region that holds each cell's centre
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name boxes} $regions {
    set excluded [expr {$name eq "centre_band" ? $island : ""}]
    if {[in_region $boxes $excluded $x $y]} {
      dict set used $name [expr {[dict get $used $name] + [$master getWidth] * double([$master getHeight])}]
      break
    }
  }
}

# Congestion from a global route: demand over capacity of the gcells in each region, Metal2 to Metal5
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set demand [dict create]
dict for {name boxes} $regions {
  dict set demand $name [list 0.0 0.0 0.0 0]
}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set gx [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set gy [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
    foreach {name boxes} $regions {
      set excluded [expr {$name eq "centre_band" ? $island : ""}]
      if {![in_region $boxes $excluded $gx $gy]} {
        continue
      }
      lassign [dict get $demand $name] usage capacity worst overflow
      foreach layer $layers {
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
      break
    }
  }
}

set report [open $::env(REPORTS_DIR)/regions.txt w]
puts $report [format "%-14s %12s %12s %9s %12s %12s %10s" region free_um2 cells_um2 density routing_use worst_gcell overflows]
foreach name {centre_band column_gaps channels} {
  lassign [dict get $demand $name] usage capacity worst overflow
  set free_area [expr {[dict get $free $name] / $dbu / $dbu}]
  set cell_area [expr {[dict get $used $name] / $dbu / $dbu}]
  puts $report [format "%-14s %12.0f %12.0f %8.1f%% %11.1f%% %11.1f%% %10d" $name $free_area $cell_area \
    [expr {100.0 * $cell_area / $free_area}] [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] \
    [expr {100.0 * $worst}] $overflow]
}
close $report
set report [open $::env(REPORTS_DIR)/regions.txt]
puts [read $report]
close $report

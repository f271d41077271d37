# Scan chains ordered again by clock leaf, once the clock tree is built
#
# The chains were stitched by location before the tree existed. A link between two flops on the same leaf of the tree
# shares the whole clock path, so neither skew nor derates count on it; a link between leaves needs the hold margin
# from the data path, and so hold buffers. Each chain keeps its flops, its lockup latches and its ends: within every run
# of flops between two fixed points (the chain's ends, the flops on either side of a lockup latch, and a change of clock
# edge), the inner flops are taken leaf by leaf, the leaves in the order that the chain first reaches them, and the flops
# of a leaf from the nearest onwards. The chain lengths, the lockups and the ends do not change.
#
# Reads scan_chains.txt of the scan stage and writes the new order in the same form.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
source $::env(FLOW_DIR)/scan_common.tcl
set link_prefix scan_reorder

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "SCANORDER: [$inst getName] has no clock"
  }
  return [$net getName]
}

# Count the links between two flops on different leaves
proc leaf_changes {order} {
  set changes 0
  set previous {}
  foreach element $order {
    lassign $element inst kind
    if {$kind ne "flop"} {
      set previous {}
      continue
    }
    set leaf [leaf_of $inst]
    if {$previous ne "" && $previous ne $leaf} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Read the chains
set chains_in [open $::env(RESULTS_DIR)/3_scan_chains.txt]
set chains [dict create]
set headers [dict create]
while {[gets $chains_in line] >= 0} {
  if {[string match "# chain *" $line]} {
    dict set headers [lindex $line 2] $line
    continue
  }
  if {[string index $line 0] eq "#" || $line eq ""} {
    continue
  }
  lassign $line chain position name kind
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "SCANORDER: no instance $name of chain $chain"
  }
  dict lappend chains $chain [list $inst $kind]
}
close $chains_in

# Order the inner flops of a run leaf by leaf
proc order_run {run} {
  if {[llength $run] < 4} {
    return $run
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set inner [lrange $run 1 end-1]
  # leaves in the order that the old chain reaches them
  set leaves {}
  set members [dict create]
  foreach element $inner {
    set leaf [leaf_of [lindex $element 0]]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $element
  }
  set order [list $first]
  lassign [centre [lindex $first 0]] x y
  foreach leaf $leaves {
    set rest [dict get $members $leaf]
    while {[llength $rest]} {
      set best 0
      set nearest 1e30
      set index 0
      foreach element $rest {
        set length [distance $x $y {*}[centre [lindex $element 0]]]
        if {$length < $nearest} {
          set nearest $length
          set best $index
        }
        incr index
      }
      set element [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $element
      lassign [centre [lindex $element 0]] x y
    }
  }
  lappend order $last
  return $order
}

proc falling_edge {inst} {
  global falling_cache
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[info exists falling_cache($name)]} {
    return $falling_cache($name)
  }
  set falling 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set falling [expr {!$falling}]
      set net [[$driver_inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  set falling_cache($name) $falling
  return $falling
}

set before 0
set after 0
set moved 0
set relinks {}
set new_chains [dict create]
dict for {chain elements} $chains {
  incr before [leaf_changes $elements]
  # Split into runs at lockups and at a change of clock edge
  set runs {}
  set run {}
  set run_edge {}
  foreach element $elements {
    lassign $element inst kind
    if {$kind ne "flop"} {
      if {[llength $run]} {
        lappend runs $run
      }
      lappend runs [list $element]
      set run {}
      set run_edge {}
      continue
    }
    set edge [falling_edge $inst]
    if {[llength $run] && $edge ne $run_edge} {
      lappend runs $run
      set run {}
    }
    lappend run $element
    set run_edge $edge
  }
  if {[llength $run]} {
    lappend runs $run
  }
  set order {}
  foreach run $runs {
    lappend order {*}[order_run $run]
  }
  if {[llength $order] != [llength $elements]} {
    error "SCANORDER: chain $chain lost elements"
  }
  incr after [leaf_changes $order]
  dict set new_chains $chain $order

  # Note the flops whose predecessor changed
  set previous {}
  foreach element $order {
    lassign $element inst kind
    if {$previous ne "" && $kind eq "flop" && [lindex $previous 1] eq "flop"} {
      set old_index [lsearch -exact -index 0 $elements $inst]
      set old_previous [lindex $elements [expr {$old_index - 1}] 0]
      if {$old_previous ne [lindex $previous 0]} {
        lappend relinks [list $inst [lindex $previous 0]]
      }
    }
    set previous $element
  }
}

# Take the moved scan data pins off their old links first, so that the fanout counts see the new chains only
foreach relink $relinks {
  set iterm [[lindex $relink 0] findITerm SCD]
  lappend vacated [[$iterm getNet] getName]
  $iterm disconnect
}
foreach relink $relinks {
  lassign $relink inst previous
  set link [link_source [[$previous findITerm Q] getNet] {*}[centre $inst]]
  [$inst findITerm SCD] connect $link
  incr moved
}

# Remove the link buffers left without loads, and the nets they drove
set removed 0
set vacated [lsort -unique $vacated]
for {set index 0} {$index < [llength $vacated]} {incr index} {
  set net [$block findNet [lindex $vacated $index]]
  if {$net eq "NULL" || [net_loads $net] > 0 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match scan_*link_* [$inst getName]] && ![string match scan_*split_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend vacated [$input getName]
  incr removed
}

# Check the fanout of the scan data nets
foreach {chain order} $new_chains {
  foreach element $order {
    if {[lindex $element 1] ne "flop"} {
      continue
    }
    set net [[[lindex $element 0] findITerm SCD] getNet]
    if {[net_loads $net] > $max_fanout} {
      error "SCANORDER: [$net getName] drives [net_loads $net] pins, over the limit of $max_fanout"
    }
  }
}
puts "SCANORDER: links between leaves $before -> $after; $moved scan data pins moved, $link_buffers link buffers added,\
  $split_count split buffers added, $removed buffers removed"

# Write the chains
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chains_out "# Generated by flow/scan_reorder.tcl from the chains of flow/scan_stitch.tcl: chain position instance kind"
foreach chain [lsort -integer [dict keys $new_chains]] {
  puts $chains_out [dict get $headers $chain]
  set position 0
  foreach element [dict get $new_chains $chain] {
    puts $chains_out "$chain $position [[lindex $element 0] getName] [lindex $element 1]"
    incr position
  }
}
close $chains_out

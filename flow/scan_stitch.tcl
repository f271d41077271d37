# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set max_fanout 8
source $::env(FLOW_DIR)/scan_common.tcl

# Trace a clock net back through clock gates, buffers and inverters to its test clock mux.
# The inversion count tells the flops that capture on the falling edge.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  set falling 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "SCAN: clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match u_clkrst.u_*clk_mux.u_cell $name]} {
      dict set clock_roots $start [list $name $falling]
      return [list $name $falling]
    }
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_slgcp_* {set net [[$inst findITerm CLK] getNet]}
      sg13g2_buf_* {set net [[$inst findITerm A] getNet]}
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set falling [expr {!$falling}]
      }
      default {error "SCAN: clock net $start passes $name ($master) before a test clock mux"}
    }
  }
  error "SCAN: clock net $start does not reach a test clock mux"
}

# Collect the scan flops with their clock domain and edge
set flops {}
set domain_count [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] domain falling
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y $domain $falling [$inst getName]]
  dict incr domain_count $domain
}
set flop_count [llength $flops]
dict for {domain count} $domain_count {
  puts "SCAN: $count flops behind $domain"
}

# Split off the smaller domain, which goes near the end of one chain between two lockup latches, so that every chain
# ends on a flop of the main domain
set domains [lsort -stride 2 -index 1 -integer -decreasing $domain_count]
if {[llength $domains] > 4} {
  error "SCAN: [expr {[llength $domains] / 2}] clock domains, the chains take two"
}
set main_domain [lindex $domains 0]
set main_flops {}
set tail_flops {}
foreach flop $flops {
  if {[lindex $flop 3] eq $main_domain} {
    lappend main_flops $flop
  } else {
    if {[lindex $flop 4]} {
      error "SCAN: [lindex $flop 5] captures on the falling edge behind [lindex $flop 3]"
    }
    lappend tail_flops $flop
  }
}

# Read where the scan ports were placed
proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "SCAN: no port $name"
  }
  return [centre $bterm]
}
set port_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [port_centre scan_in\[$chain\]] in_x in_y
  lassign [port_centre scan_out\[$chain\]] out_x out_y
  dict set scan_in_at $chain [list $in_x $in_y]
  dict set scan_out_at $chain [list $out_x $out_y]
  lappend port_x [list $chain [expr {($in_x + $out_x) / 2}]]
}

# Cut the die into vertical strips of equal flop count, and give the strips the chains in port order
set sizes {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  lappend sizes [expr {$flop_count / $chain_count + ($strip < $flop_count % $chain_count ? 1 : 0)}]
}
set strip_chain [lmap entry [lsort -integer -index 1 $port_x] {lindex $entry 0}]
set main_flops [lsort -integer -index 1 $main_flops]
proc cut_strips {flops sizes} {
  set strips {}
  set start 0
  foreach size $sizes {
    lappend strips [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $strips
}

# Give the tail to the strip over the tail flops' centroid
set tail_strip -1
if {[llength $tail_flops]} {
  set tail_x [expr {[tcl::mathop::+ {*}[lmap flop $tail_flops {lindex $flop 1}]] / [llength $tail_flops]}]
  set tail_y [expr {[tcl::mathop::+ {*}[lmap flop $tail_flops {lindex $flop 2}]] / [llength $tail_flops]}]
  set strip 0
  foreach flops_in_strip [cut_strips $main_flops $sizes] {
    if {$tail_x <= [lindex $flops_in_strip end 1] || $strip == $chain_count - 1} {
      set tail_strip $strip
      break
    }
    incr strip
  }
  lset sizes $tail_strip [expr {[lindex $sizes $tail_strip] - [llength $tail_flops]}]
}
set strips [cut_strips $main_flops $sizes]

# Order points in horizontal bands, upwards or downwards, each band swept from the end nearer the last point.
# Bands as high as the mean spacing of the points gave the shortest chains.
proc serpentine {points upward start_x} {
  if {![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set band [expr {max(sqrt(double($width) * ($high - $low + 1) / [llength $points]), 1000.0)}]
  set bands [dict create]
  foreach point $points {
    set offset [expr {$upward ? [lindex $point 2] - $low : $high - [lindex $point 2]}]
    dict lappend bands [expr {int($offset / $band)}] $point
  }
  set order {}
  set x $start_x
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {abs([lindex $row end 1] - $x) < abs([lindex $row 0 1] - $x)} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set x [lindex $row end 1]
  }
  return $order
}

# Go up one half of a strip and down the other, or the reverse, to end where it began
proc loop_order {points upward start_x} {
  set xs [lmap point $points {lindex $point 1}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set near {}
  set far {}
  foreach point $points {
    if {([lindex $point 1] < $middle) == ($start_x < $middle)} {
      lappend near $point
    } else {
      lappend far $point
    }
  }
  set order [serpentine $near $upward $start_x]
  set x [expr {[llength $order] ? [lindex $order end 1] : $start_x}]
  return [concat $order [serpentine $far [expr {!$upward}] $x]]
}

# Swap a synchronizer's first stage one place inwards at either end of a chain
proc is_first_stage {flop} {
  return [string match *stage1_q* [lindex $flop 5]]
}
proc same_class {a b} {
  return [expr {[lindex $a 3] eq [lindex $b 3] && [lindex $a 4] == [lindex $b 4]}]
}
proc keep_off_ends {order} {
  foreach {end step} {end -1 0 1} {
    set index [expr {$end eq "end" ? [llength $order] - 1 : 0}]
    set flop [lindex $order $index]
    if {![is_first_stage $flop]} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $order]} {incr other $step} {
      set candidate [lindex $order $other]
      if {![is_first_stage $candidate] && [same_class $flop $candidate]} {
        lset order $index $candidate
        lset order $other $flop
        break
      }
    }
  }
  if {[is_first_stage [lindex $order end]]} {
    error "SCAN: chain ends on [lindex $order end 5]"
  }
  return $order
}

# Order each strip: one rising-edge flop next to the scan input, the falling-edge flops, then the other
# rising-edge ones, the tail and one last rising-edge flop. The scan input is timed from the rising edge of test_clk, and so the
# first flop must capture on it. A lockup latch keeps the step to the falling-edge flops a whole cycle.
set chain_order [dict create]
set strip 0
foreach flops_in_strip $strips {
  set chain [lindex $strip_chain $strip]
  set falling {}
  set rising {}
  foreach flop $flops_in_strip {
    if {[lindex $flop 4]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set start_x [lindex [dict get $scan_in_at $chain] 0]
  set start_y [lindex [dict get $scan_in_at $chain] 1]
  set head {}
  if {[llength $falling]} {
    set best -1
    set nearest 1e30
    for {set index 0} {$index < [llength $rising]} {incr index} {
      set flop [lindex $rising $index]
      set length [distance $start_x $start_y [lindex $flop 1] [lindex $flop 2]]
      if {$length < $nearest && ![is_first_stage $flop]} {
        set nearest $length
        set best $index
      }
    }
    if {$best < 0} {
      error "SCAN: strip $strip has no rising-edge flop to start its chain"
    }
    set head [list [lindex $rising $best]]
    set rising [lreplace $rising $best $best]
  }
  # The strip with the tail keeps back the rising-edge flop of the main domain nearest the tail's centroid, to end the
  # chain after the tail: the scan output then follows the clk side in every mode, as the other chains do
  set last {}
  if {$strip == $tail_strip} {
    set best -1
    set nearest 1e30
    for {set index 0} {$index < [llength $rising]} {incr index} {
      set flop [lindex $rising $index]
      set length [distance $tail_x $tail_y [lindex $flop 1] [lindex $flop 2]]
      if {$length < $nearest && ![is_first_stage $flop]} {
        set nearest $length
        set best $index
      }
    }
    if {$best < 0} {
      error "SCAN: strip $strip has no rising-edge flop to end its chain after the tail"
    }
    set last [list [lindex $rising $best]]
    set rising [lreplace $rising $best $best]
  }
  set order [concat $head [serpentine $falling 1 $start_x]]
  set x [expr {[llength $order] ? [lindex $order end 1] : $start_x}]
  # End near the ports, or near the top where the tail follows
  set has_falling [expr {[llength $falling] > 0}]
  set has_tail [expr {$strip == $tail_strip}]
  if {$has_tail && !$has_falling} {
    lappend order {*}[serpentine $rising 1 $x]
  } elseif {!$has_tail && $has_falling} {
    lappend order {*}[serpentine $rising 0 $x]
  } else {
    lappend order {*}[loop_order $rising [expr {!$has_falling}] $x]
  }
  if {$strip == $tail_strip} {
    lappend order {*}[serpentine $tail_flops 1 [lindex $order end 1]] {*}$last
  }
  dict set chain_order $chain [keep_off_ends $order]
  incr strip
}

# Stitch each chain, with a lockup latch where the clock domain changes
set latch_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster sg13g2_tiehi]
set chain_elements [dict create]
set link_nets {}
set port_buffer_master [$db findMaster sg13g2_buf_4]
dict for {chain order} $chain_order {
  # Take the scan input through a buffer beside its port
  set port [$block findBTerm scan_in\[$chain\]]
  set port_buffer [odb::dbInst_create $block $port_buffer_master scan_in_buffer_$chain]
  set source [odb::dbNet_create $block scan_in_buffer_${chain}_net]
  place_cell $port_buffer {*}[centre $port]
  [$port_buffer findITerm A] connect [$port getNet]
  [$port_buffer findITerm X] connect $source
  # Keep the port's net to its buffer alone, as placement does for the other inputs. A hold buffer put on it once lay
  # far from the pin, and its gate broke the antenna rule at the end of a wire with no driver.
  [$port getNet] setDoNotTouch 1
  set elements {}
  set previous {}
  foreach flop $order {
    lassign $flop inst x y domain
    if {[llength $previous] && ([lindex $previous 3] ne $domain || ([lindex $flop 4] && ![lindex $previous 4]))} {
      set launch [lindex $previous 0]
      set latch_name scan_lockup_${chain}_[llength $elements]
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set tie [odb::dbInst_create $block $tiehi_master ${latch_name}_tie]
      set tie_net [odb::dbNet_create $block ${latch_name}_tie_net]
      set latch_net [odb::dbNet_create $block ${latch_name}_net]
      lassign [centre $launch] launch_x launch_y
      place_cell $latch $launch_x $launch_y
      place_cell $tie $launch_x $launch_y
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set link [link_source $source $launch_x $launch_y]
      lappend link_nets $link
      [$latch findITerm D] connect $link
      [$latch findITerm Q] connect $latch_net
      lappend elements [list $latch lockup]
      set source $latch_net
    }
    set link [link_source $source $x $y]
    lappend link_nets $link
    move_pin [$inst findITerm SCD] $link
    lappend elements [list $inst flop]
    set source [[$inst findITerm Q] getNet]
    set previous $flop
  }

  # Drive the scan output from the last Q, through the port buffer where there is one
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set driver [net_driver $port_net]
  lassign [centre $port] port_x port_y
  set link [link_source $source $port_x $port_y]
  lappend link_nets $link
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    move_pin [[$driver getInst] findITerm A] $link
  } else {
    # Drop the tie that held the port low, and drive the port from a buffer of its own
    if {$driver ne "NULL"} {
      set old [$driver getInst]
      $driver disconnect
      if {[string match sg13g2_tie* [[$old getMaster] getName]]} {
        odb::dbInst_destroy $old
      }
    }
    set port_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    place_cell $port_buffer $port_x $port_y
    [$port_buffer findITerm A] connect $link
    [$port_buffer findITerm X] connect $port_net
  }
  dict set chain_elements $chain $elements
}

# Gather the scan enables in clusters of the fanout limit, with a buffer at each centroid, level by level
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {x y} {
  global macro_boxes dbu
  set margin [expr {10 * $dbu}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}
set enable_net [$block findNet scan_en]
set nodes [lmap flop $flops {list [lindex $flop 1] [lindex $flop 2] [[lindex $flop 0] findITerm SCE]}]
set level 0
set enable_buffers 0
set tree_nets {}
while {[llength $nodes] > $max_fanout} {
  incr level
  set master [$db findMaster [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 3) - 1}]]]
  set parents {}
  set index 0
  foreach cluster [clusters $nodes $max_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 1}]] / [llength $cluster]}]
    # Fall back to the member nearest the centroid where that lies on a macro
    if {[in_macro $x $y]} {
      set nearest [lindex [lsort -integer -index 2 [lmap node $cluster {
        list [lindex $node 0] [lindex $node 1] [distance {*}[lrange $node 0 1] $x $y]}]] 0]
      lassign $nearest x y
    }
    set name scan_en_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    place_cell $buffer $x $y
    [$buffer findITerm X] connect $net
    foreach node $cluster {
      move_pin [lindex $node 2] $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    lappend tree_nets $net
    incr index
    incr enable_buffers
  }
  puts "SCAN: scan_en level $level, [llength $parents] [$master getName]"
  set nodes $parents
}

# Drive the top level from one strong buffer at the port, behind the port's own buffer where placement gave it one
set root_source $enable_net
set port_loads [$enable_net getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root_source [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_net]
place_cell $root {*}[centre [lindex [$enable_net getBTerms] 0]]
[$root findITerm X] connect $root_net
[$root findITerm A] connect $root_source
foreach node $nodes {
  move_pin [lindex $node 2] $root_net
}
incr level
incr enable_buffers
lappend tree_nets $root_net $root_source

# Remove the tie cells and buffers that were left without loads
set removed [dict create]
set vacated [lsort -unique $vacated]
for {set index 0} {$index < [llength $vacated]} {incr index} {
  set name [lindex $vacated $index]
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_loads $net] > 0 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      lappend vacated [[[$inst findITerm A] getNet] getName]
    }
    odb::dbInst_destroy $inst
    dict incr removed $master
  }
  odb::dbNet_destroy $net
}
dict for {master count} $removed {
  puts "SCAN: removed $count $master left without loads"
}

# Legalize the new cells
detailed_placement

# Check the fanout of every net that the chains and the enable tree use
set worst_fanout 0
foreach net [concat $link_nets $tree_nets] {
  set worst_fanout [expr {max($worst_fanout, [net_loads $net])}]
}
if {$worst_fanout > $max_fanout} {
  error "SCAN: a scan net drives $worst_fanout pins, over the limit of $max_fanout"
}
puts "SCAN: scan_en tree of $enable_buffers buffers in $level levels, worst scan fanout $worst_fanout"
puts "SCAN: $link_buffers buffers on long links, $split_count on full Q nets"

# Write the chains and their wire estimate
set chains_file [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
puts $chains_file "# Generated by flow/scan_stitch.tcl: chain position instance kind"
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [dict get $chain_elements $chain]
  set flop_total 0
  set lockups 0
  lassign [dict get $scan_in_at $chain] last_x last_y
  set wire 0
  foreach element $elements {
    lassign $element inst kind
    if {$kind eq "flop"} {
      incr flop_total
    } else {
      incr lockups
    }
    lassign [centre $inst] x y
    set wire [expr {$wire + [distance $last_x $last_y $x $y]}]
    set last_x $x
    set last_y $y
  }
  set wire [expr {$wire + [distance $last_x $last_y {*}[dict get $scan_out_at $chain]]}]
  set wire_mm [expr {$wire / double($dbu) / 1000.0}]
  set total_wire [expr {$total_wire + $wire_mm}]
  puts $chains_file "# chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flop_total lockups $lockups"
  set position 0
  foreach element $elements {
    puts $chains_file "$chain $position [[lindex $element 0] getName] [lindex $element 1]"
    incr position
  }
  puts [format "SCAN: chain %2d flops %4d lockups %d wire %6.2f mm" $chain $flop_total $lockups $wire_mm]
}
close $chains_file
puts [format "SCAN: %d flops on %d chains, wire %.1f mm" $flop_count $chain_count $total_wire]

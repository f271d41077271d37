# Procedures shared by the scan stitching and the reordering after the clock tree

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Move a pin to another net and keep the one it left for the clean-up
set vacated {}
proc move_pin {iterm net} {
  global vacated
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend vacated [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Take a link from the Q net, or from a buffer below it where the Q net is full. A long link gets a
# buffer of its own beside the driver, to keep its wire off the functional net.
set long_link [expr {100 * $dbu}]
set split_count 0
set link_buffers 0
set link_prefix scan
proc driver_centre {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [centre [lindex [$net getBTerms] 0]]
  }
  return [centre [$driver getInst]]
}
proc link_source {net x y} {
  global block db max_fanout long_link split_count link_buffers link_prefix
  set candidates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[net_loads $current] < $max_fanout} {
      lappend candidates [list $current [distance {*}[driver_centre $current] $x $y]]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $candidates]} {
    set source [lindex [lsort -integer -index 1 $candidates] 0 0]
  } else {
    # Hand the nearest load of the full net to a new buffer, which then drives the link as well
    lassign [driver_centre $net] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list $iterm [distance $driver_x $driver_y {*}[centre [$iterm getInst]]]]
      }
    }
    set moved [lindex [lsort -integer -index 1 $loads] 0 0]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${link_prefix}_split_$split_count]
    set source [odb::dbNet_create $block ${link_prefix}_split_${split_count}_net]
    incr split_count
    $moved disconnect
    $moved connect $source
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $source
    place_cell $buffer $driver_x $driver_y
  }

  lassign [driver_centre $source] driver_x driver_y
  if {[distance $driver_x $driver_y $x $y] <= $long_link} {
    return $source
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${link_prefix}_link_$link_buffers]
  set link [odb::dbNet_create $block ${link_prefix}_link_${link_buffers}_net]
  incr link_buffers
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $link
  place_cell $buffer $driver_x $driver_y
  return $link
}


# Split points {x y ...} into clusters of at most size, halving along the longer side
proc clusters {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {int(round(double($count) * $first_groups / $groups))}]
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  return [concat [clusters [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
            [clusters [lrange $sorted $first_count end] $size]]
}

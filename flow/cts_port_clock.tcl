# Clock of the input port registers
#
# The port budgets count from the mean clock arrival at the registers, and the minimum input delay is 0 from there.
# A register that an input port reaches through buffers only is captured by its own clock at the late (derated) arrival,
# while the data leave at the early arrival of the reference, so a register clocked at the mean needs the derates'
# spread as data delay, which hold repair gives it as buffers. These registers, as far as they lie together (within
# 600 um of their median: the BPM inputs), get a small tree of their own, tapped from the main tree where the arrival puts
# their clock a tenth of the mean earlier than the mean, which is about the spread
# of the 5% derates at either end. Sign-off's clock window for port registers (300 ps of the mean) holds at every
# corner.
#
# Needs the constraints read on the built tree (propagated clocks) and parasitics estimated.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_fanout 8
set port_lead_share 0.1
set port_reach_um 600
source $::env(FLOW_DIR)/scan_common.tcl

proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Clock arrival at a pin, midway between early and late, at the session's corner
proc clock_arrival_at {pin_name} {
  with_output_to_variable text [list report_arrival -digits 5 [get_pins $pin_name]]
  foreach line [split $text \n] {
    if {[regexp {\(clk \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "PORTCLK: no rising arrival of clk at $pin_name"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock path of a register up to the clk mux: the nets from the leaf upwards. A clock gate on the way, or an odd
# number of inverters, makes the register ineligible.
proc clock_path {inst} {
  set nets {}
  set inversions 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lappend nets $net
    set driver [port_net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    if {[string match {u_clkrst.u_clk_mux.u_cell} [$cell getName]]} {
      return [expr {$inversions % 2 ? {} : $nets}]
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return {}
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

# Registers that an input port reaches through buffers only
set clock_port_names [clock_ports]
set registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_port_names
      || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "D"} {
        set path [clock_path $inst]
        if {[llength $path]} {
          dict set registers [$inst getName] [list $inst $path]
        }
      }
    }
  }
}
if {[dict size $registers] == 0} {
  error "PORTCLK: no input port registers found"
}

# Keep to the registers around the median of them all, where the BPM inputs land. A register far from there (the markers,
# the kick limits at the east edge) would pull a branch across the die, and come late with a slow edge; those stay on the
# main tree.
set xs {}
set ys {}
dict for {name entry} $registers {
  lassign [centre [lindex $entry 0]] x y
  lappend xs $x
  lappend ys $y
}
set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set reach [expr {$port_reach_um * $dbu}]
set kept [dict create]
dict for {name entry} $registers {
  lassign [centre [lindex $entry 0]] x y
  if {abs($x - $median_x) + abs($y - $median_y) <= $reach} {
    dict set kept $name $entry
  }
}
puts "PORTCLK: [dict size $kept] of [dict size $registers] port registers within $port_reach_um um of their median"
set registers $kept

set mean [mean_clock_arrival clk]
set target [expr {$mean * (1.0 - $port_lead_share)}]
set before {}
dict for {name entry} $registers {
  lappend before [clock_arrival_at "$name/CLK"]
}
set before_mean [expr {[tcl::mathop::+ {*}$before] / [llength $before]}]
puts [format "PORTCLK: %d port registers, clock %.3f ns (mean of all registers %.3f, target %.3f)" \
  [dict size $registers] $before_mean $mean $target]

# Move the registers onto a tree of their own: leaves of the fanout limit, level by level
set old_nets {}
set nodes {}
dict for {name entry} $registers {
  set inst [lindex $entry 0]
  set pin [$inst findITerm CLK]
  lappend old_nets [$pin getNet]
  lassign [centre $inst] x y
  lappend nodes [list $x $y $pin]
}
set level 0
set buffers 0
set tree_nets {}
while {1} {
  incr level
  set master [$db findMaster [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set parents {}
  set index 0
  foreach cluster [clusters $nodes $port_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 1}]] / [llength $cluster]}]
    set buffer [odb::dbInst_create $block $master port_clock_${level}_$index]
    set net [odb::dbNet_create $block port_clock_${level}_${index}_net]
    $net setSigType CLOCK
    place_cell $buffer $x $y
    [$buffer findITerm X] connect $net
    foreach node $cluster {
      set pin [lindex $node 2]
      $pin disconnect
      $pin connect $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    lappend tree_nets $net
    incr index
    incr buffers
  }
  set nodes $parents
  if {[llength $nodes] == 1} {
    break
  }
}
set root_pin [lindex $nodes 0 2]
set root [$root_pin getInst]

proc measure_ports {} {
  global registers
  estimate_parasitics -placement
  set times {}
  dict for {name entry} $registers {
    lappend times [clock_arrival_at "$name/CLK"]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc tap_arrival {net} {
  set driver [port_net_driver $net]
  return [clock_arrival_at [iterm_name $driver]]
}

# A net of the clk tree with only buffers and an even number of inverters up to the mux, so that no clock gate is
# passed by and the edge is the same
proc ungated {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [port_net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell getName] eq "u_clkrst.u_clk_mux.u_cell"} {
      return [expr {$inversions % 2 == 0}]
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# Taps: nets of the ungated clk tree with room for one more load, away from the new tree itself
lassign [centre $root] root_x root_y
set pool {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match port_clock_* [$net getName]]
      || [port_net_loads $net] >= $port_fanout} {
    continue
  }
  set driver [port_net_driver $net]
  if {$driver eq "NULL" || ![string match {sg13g2_[bi][un][fv]_*} [[[$driver getInst] getMaster] getName]]
      || ![ungated $net]} {
    continue
  }
  lassign [centre [$driver getInst]] x y
  lappend pool [list $net [tap_arrival $net] [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]]
}
if {![llength $pool]} {
  error "PORTCLK: no net of the clk tree has room for the port tree"
}

# First tap: the nearest, which gives the delay of the new tree. Then the three taps whose arrival would put the
# registers nearest the target, nearer taps first among equals, each measured; the best measured stays.
set first [lindex [lsort -real -index 2 $pool] 0 0]
$root_pin connect $first
set arrival [measure_ports]
set tree_delay [expr {$arrival - [tap_arrival $first]}]
set ranked [lsort -real -index 1 [lmap entry $pool {
  list [lindex $entry 0] [expr {abs([lindex $entry 1] + $tree_delay - $target) + [lindex $entry 2] / 10000.0}]}]]
set best $first
set best_miss [expr {abs($arrival - $target)}]
foreach entry [lrange $ranked 0 2] {
  set net [lindex $entry 0]
  if {$net eq $first} {
    continue
  }
  $root_pin disconnect
  $root_pin connect $net
  set trial [measure_ports]
  puts [format "PORTCLK: tap %s gives %.3f ns" [$net getName] $trial]
  if {abs($trial - $target) < $best_miss} {
    set best $net
    set best_miss [expr {abs($trial - $target)}]
  }
}
$root_pin disconnect
$root_pin connect $best
set arrival [measure_ports]
puts [format "PORTCLK: tree of %d buffers in %d levels on %s, port registers %.3f -> %.3f ns (target %.3f)" \
  $buffers $level [$best getName] $before_mean $arrival $target]

# Remove tree buffers and inverters left without loads
set removed 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && [port_net_loads $net] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [port_net_driver $net]
    if {$driver eq "NULL" || ![string match {sg13g2_[bi][un][fv]_*} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "PORTCLK: $removed unloaded tree buffers removed"

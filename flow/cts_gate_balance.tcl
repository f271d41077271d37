# Clock gates of the lane array and the state unit on one net
#
# The lane array's pair sums go straight, without logic, into the state unit's transport registers (528 links), and
# the two units are clocked through gates of their own. The tree builder hangs each gate on a leaf of its own, so the
# two branches part near the root and arrive apart; the late derate of the one and the early of the other then count in
# full on every link, and hold repair fills the links with buffers. Both gates are hung here on the net that clocks
# the lane array's gate, so that the clock path is common down to the gates, and the leaf that fed the state unit's gate
# is removed.

set block [ord::get_db_block]
set fanout_limit 8

proc gate_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

proc gate_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set lanes_gate [$block findInst u_clkrst.u_lanes_gate.u_cell]
set state_gate [$block findInst u_clkrst.u_state_gate.u_cell]
if {$lanes_gate eq "NULL" || $state_gate eq "NULL"} {
  error "GATEBAL: the clock gates of the lane array and the state unit are not both there"
}
set shared [[$lanes_gate findITerm CLK] getNet]
set state_pin [$state_gate findITerm CLK]
set old [$state_pin getNet]
if {$old eq $shared} {
  puts "GATEBAL: the gates already share [$shared getName]"
} elseif {[gate_net_loads $shared] >= $fanout_limit} {
  error "GATEBAL: [$shared getName] has no room for the state unit's gate"
} else {
  $state_pin disconnect
  $state_pin connect $shared
  set removed 0
  set net $old
  while {[gate_net_loads $net] == 0} {
    set driver [gate_net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  puts "GATEBAL: both gates on [$shared getName] ([gate_net_loads $shared] loads), $removed unloaded tree buffers removed"
}

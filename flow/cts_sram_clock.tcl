# SRAM clock taps

# Move the clock pins of each SRAM from its leaf of the tree to a buffer of its own, fed from the net that
# clocks the wrapper's read gate. The read data registers sit behind that gate and several more levels, so
# the macro is then clocked ahead of them, and the read access gets that time back.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tap_master [$db findMaster sg13g2_buf_8]
set fanout_limit 8

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set taps 0
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set wrapper [string map {.gen_macro.u_macro {}} $name]
  set gate [$block findInst $wrapper.u_read_gate.u_cell]
  if {$gate eq "NULL"} {
    error "SRAMCLK: no read gate for $name"
  }

  # Climb from the read gate's clock net until a net has room for one more load
  set source [[$gate findITerm CLK] getNet]
  while {[net_loads $source] >= $fanout_limit} {
    set driver [net_driver $source]
    if {$driver eq "NULL" || [[$driver getMaster] getName] eq "sg13g2_mux2_2"} {
      error "SRAMCLK: no net with room above the read gate of $name"
    }
    set source [[$driver findITerm A] getNet]
  }

  # Place the tap beside the clock pin and move both clock pins onto it
  set clock_pin [$macro findITerm A_CLK]
  set box [$clock_pin getBBox]
  set outline [$macro getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_y < ([$outline yMin] + [$outline yMax]) / 2} {
    set tap_y [expr {[$outline yMin] - 10 * $dbu}]
  } else {
    set tap_y [expr {[$outline yMax] + 10 * $dbu}]
  }
  set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$taps]
  set tap_net [odb::dbNet_create $block sram_clock_${taps}_net]
  $tap setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $tap_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $source
  [$tap findITerm X] connect $tap_net
  set old_nets {}
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts "SRAMCLK: $name on [$source getName] ([net_loads $source] loads)"
  incr taps

  # Remove tree buffers left without loads
  foreach net [lsort -unique $old_nets] {
    while {[net_loads $net] == 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[$driver getMaster] getName] eq "sg13g2_mux2_2"} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
}
puts "SRAMCLK: $taps taps added, $removed unloaded tree buffers removed"

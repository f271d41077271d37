# Shared steps of the layout scripts

# Read the slow corner, cells and macros
proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_SLOW_LIBS)] {
    read_liberty $lib
  }
}

# Wire values for estimates: the platform's layers, with the cuts at the technology LEF's resistance, as the
# extraction and sign-off take them (the platform's own file has a tenth of it)
proc set_rc_values {} {
  set cuts {}
  foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend cuts $layer [[[ord::get_db_tech] findLayer $layer] getResistance]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer ohms} $cuts {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    puts "RC: $layer $ohms ohm a cut"
  }
}

# Repair hold with a margin, letting the repair take the delay cells of HOLD_CELLS as well as buffers; they stay out
# of every other repair
proc repair_hold {margin} {
  set cells [string trim $::env(HOLD_CELLS)]
  set port_buffers {}
  if {$cells ne ""} {
    unset_dont_use $cells
    # Hold the port buffers. Hold repair would otherwise turn some of them into delay cells, which are too weak to drive a
    # port and no longer count as its buffer; it then puts its delay cells behind them instead.
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend port_buffers $inst
        }
      }
    }
  }
  repair_timing -hold -hold_margin $margin
  if {$cells ne ""} {
    set_dont_use $cells
  }
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
}

# Ports that the clocks are defined on
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Ports other than the clock inputs that meet logic without a buffer or an inverter between
proc unbuffered_ports {{skip {}}} {
  set clock_ports [clock_ports]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      set skipped [expr {$skipped || [string match $pattern [$bterm getName]]}]
    }
    set iterms [$net getITerms]
    if {$skipped || [llength $iterms] == 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [llength $iterms] != 1} {
      lappend names [$bterm getName]
      continue
    }
    foreach iterm $iterms {
      if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])
          && ![string match {sg13g2_[bi][un][fv]_*} [[[$iterm getInst] getMaster] getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# Count the router's violations and the nets left without wires, for the routed layout's check
proc write_route_summary {drc_report summary_file label} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  }
  set summary [open $summary_file w]
  puts $summary "router_violations $violations"
  puts $summary "unrouted_nets $unrouted"
  close $summary
  puts "$label: $violations router violations, $unrouted unrouted nets"
}

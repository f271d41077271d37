# Anchors for global placement
#
# Registers that read a feedforward memory's output register are held in front of that memory's data pins while the
# rest is placed, so that the logic between is placed there too, and only its narrow result leaves the channel. Only the
# read-out of the feedforward memories in the north rows (FF0 to FF5) was seen to cross the crowded channel; FF6 and FF7 in
# the south channel and the gain and constrained memories' wrappers are left to placement, since anchors there only moved
# logic into the south channel (see the record of release 1.1):
#  - the feedforward read-out: bit i of a kicker's field comes from the four fields' bit i, which the wrapper puts
#    within eight pins of each other, and its register (and the kicker's control bits) is held at the mean position of
#    those four pins;
#  - each wrapper's BIST check registers, with the mismatch flag of each quarter of the pins at the mean position of
#    its 16 pins;
#  - each wrapper's read-back select registers, at the middle of its data pins;
#  - the table read register, which gathers the read-back groups of the memories for the register port, at the top of
#    the centre band in the west column gap, the gap that leads to the register port's logic. Read-back from the east
#    half then crosses the band rather than the channel between the north rows.
# The anchors are FIRM during global placement and are released afterwards, so that legalization and repair may move
# them. place_anchors_release undoes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set anchor_offset [expr {int(15 * $dbu)}]
set anchored {}

# Position in front of a set of the macro's data pins, on the side that they face
proc pin_front {macro bits} {
  global anchor_offset
  set xs {}
  set pin_y {}
  foreach bit $bits {
    set iterm [$macro findITerm "A_DOUT\[$bit\]"]
    if {$iterm eq "NULL"} {
      error "ANCHOR: [$macro getName] has no pin A_DOUT\[$bit\]"
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set outline [$macro getBBox]
  if {$pin_y < ([$outline yMin] + [$outline yMax]) / 2} {
    set y [expr {[$outline yMin] - $anchor_offset}]
  } else {
    set y [expr {[$outline yMax] + $anchor_offset}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y]
}

# Pin of bit i of field f (bits 16f+15 to 16f) of a feedforward memory's word: the wrapper interleaves the fields,
# so that the four fields' bit i lie within eight pins (*Memories* in the plan)
proc word_pin {field bit} {
  return [expr {8 * ($bit / 2) + 2 * $field + $bit % 2}]
}

proc anchor {name x y} {
  global block anchored
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ANCHOR: no register $name"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus FIRM
  lappend anchored $inst
}

# Register instances of a wrapper whose names start with one of the prefixes
proc wrapper_registers {wrapper prefixes} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$wrapper." $name] != 0} {
      continue
    }
    set local [string range $name [expr {[string length $wrapper] + 1}] end]
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $local] && [string match {*$_DFF*} $local]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set wrappers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  # Names keep the netlist's escapes; match on the plain form
  set wrapper [string map {.gen_macro.u_macro {} \\ {}} [$macro getName]]
  if {![regexp {^gen_ff\[(\d+)\]} $wrapper -> kicker] || [[$macro getBBox] yMin] < [[$block getCoreArea] yMax] / 2} {
    continue
  }
  incr wrappers

  # BIST check: each quarter's mismatch flag by its 16 pins, the shared check registers by the middle
  set quarters {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend bits [expr {16 * $quarter + $bit}]
    }
    lappend quarters [pin_front $macro $bits]
  }
  set all_bits {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend all_bits $bit
  }
  lassign [pin_front $macro $all_bits] middle_x middle_y
  foreach inst [wrapper_registers $wrapper {bist_mismatch}] {
    if {![regexp {bist_mismatch\\?\[(\d)\\?\]} [$inst getName] -> quarter]} {
      error "ANCHOR: cannot read the quarter of [$inst getName]"
    }
    anchor [$inst getName] {*}[lindex $quarters $quarter]
  }
  foreach inst [wrapper_registers $wrapper {bist_expected bist_check bist_enable_q bist_men_q bist_pattern_q bist_fail
      readback_select_q readback_upper_q}] {
    anchor [$inst getName] $middle_x $middle_y
  }

  # Feedforward read-out of a kicker's memory
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [pin_front $macro [list [word_pin 0 $bit] [word_pin 1 $bit] [word_pin 2 $bit] [word_pin 3 $bit]]] x y
    if {$bit < 14} {
      anchor "u_seq.feedforward_q\[[expr {14 * $kicker + $bit}]\]\$_DFFE_PP_" $x $y
    } elseif {$kicker < 6} {
      anchor "u_seq.control_q\[[expr {2 * $kicker + $bit - 14}]\]\$_DFFE_PP_" $x $y
    } elseif {$kicker == 6 && $bit == 14} {
      anchor "u_seq.control_q\[12\]\$_DFFE_PP_" $x $y
    }
  }
}

# Table read register
set west_macro [$block findInst {gen_gain\[0\].u_gain.gen_macro.u_macro}]
set centre_macro [$block findInst {gen_gain\[1\].u_gain.gen_macro.u_macro}]
if {$west_macro eq "NULL" || $centre_macro eq "NULL"} {
  error "ANCHOR: cannot find the memories of row N3"
}
set table_x [expr {([[$west_macro getBBox] xMax] + [[$centre_macro getBBox] xMin]) / 2}]
set table_y [expr {[[$west_macro getBBox] yMin] - 20 * $dbu}]
set table_registers 0
foreach inst [$block getInsts] {
  if {[string match {u_seq.table_rdata_q*} [string map {\\ {}} [$inst getName]]]} {
    anchor [$inst getName] $table_x $table_y
    incr table_registers
  }
}
if {$table_registers != 32} {
  error "ANCHOR: found $table_registers table read registers, expected 32"
}

puts "ANCHOR: [llength $anchored] registers held, the read-out of $wrappers feedforward memories in the north rows and the table read register"

proc place_anchors_release {} {
  global anchored
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
  puts "ANCHOR: [llength $anchored] registers released"
}

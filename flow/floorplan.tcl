# Floorplan of ifb

source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

# Make the die, core and rows
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# Swap the registers for scan flops, then read the constraints on the new cells
source $::env(FLOW_DIR)/scan_swap.tcl
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_x0 $core_x1
set row_y0 $core_y1
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_x0 [expr {min($row_x0, $x)}]
  set row_y0 [expr {min($row_y0, $y)}]
}

# Snap a length in microns from the row origin onto a grid step
proc to_grid {value_um origin pitch dbu mode} {
  set steps [expr {($value_um * $dbu) / double($pitch)}]
  switch $mode {
    floor {set steps [expr {int(floor($steps + 1e-9))}]}
    ceil {set steps [expr {int(ceil($steps - 1e-9))}]}
    default {set steps [expr {int(round($steps))}]}
  }
  return [expr {$origin + $steps * $pitch}]
}

# Find the macros by master and read their index from the name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_(gain|ff|cons)\D{0,4}(\d+)} $name -> kind index]} {
    error "FLOORPLAN: macro $name has no index in its name"
  }
  dict set macros $kind$index $inst
}
if {[dict size $macros] != 20} {
  error "FLOORPLAN: found [dict size $macros] macros, expected 20"
}

# Rows of macros from the edges inwards: channels no narrower than planned, back-to-back gaps nearest to plan
set macro_height [expr {[[[dict get $macros gain0] getMaster] getHeight] / double($dbu)}]
set channel_north $::env(NORTH_CHANNEL)
set channel_south $::env(SOUTH_CHANNEL)
set back_gap 10.0
set core_top [expr {($core_y1 - $row_y0) / double($dbu)}]
set core_bottom [expr {($core_y0 - $row_y0) / double($dbu)}]
proc row_y {value mode} {
  global row_y0 row_height dbu
  return [to_grid $value $row_y0 $row_height $dbu $mode]
}
proc from_row {y} {
  global row_y0 dbu
  return [expr {($y - $row_y0) / double($dbu)}]
}
set y_n1 [row_y [expr {$core_top - $macro_height}] floor]
set y_n2 [row_y [expr {[from_row $y_n1] - $channel_north - $macro_height}] floor]
set y_n3 [row_y [expr {[from_row $y_n2] - $back_gap - $macro_height}] round]
set y_s1 [row_y $core_bottom ceil]
set y_s2 [row_y [expr {[from_row $y_s1] + $macro_height + $channel_south}] ceil]
set y_s3 [row_y [expr {[from_row $y_s2] + $macro_height + $back_gap}] round]
set macro_rows [list \
  [list N1 $y_n1 R0 {ff0 ff1 ff2}] \
  [list N2 $y_n2 MX {ff3 ff4 ff5}] \
  [list N3 $y_n3 R0 {gain0 gain1 gain2}] \
  [list S3 $y_s3 MX {gain3 gain4 gain5}] \
  [list S2 $y_s2 R0 {gain6 gain7 cons2}] \
  [list S1 $y_s1 MX {ff6 ff7 cons3}]]

# Columns flush with the core's west and east edges, and one centred
proc place_on_grid {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set core_width [expr {($core_x1 - $row_x0) / double($dbu)}]
foreach entry $macro_rows {
  lassign $entry row_name y orient names
  foreach name $names column {west centre east} {
    set inst [dict get $macros $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    switch $column {
      west {set x $row_x0}
      centre {set x [to_grid [expr {($core_width - $width) / 2.0}] $row_x0 $site_width $dbu round]}
      east {set x [to_grid [expr {$core_width - $width - $::env(EAST_INSET)}] $row_x0 $site_width $dbu floor]}
    }
    place_on_grid $inst $x $y $orient
  }
}

# C2 is shorter than the gain memories. With C2_BACK_TO_BACK, put it back to back with G5, so that the room left over lies
# in the channel where the pins of C2 and C3 face each other, not in a pocket without pins under G5.
if {$::env(C2_BACK_TO_BACK)} {
  set cons2 [dict get $macros cons2]
  set top [[[dict get $macros gain5] getBBox] yMin]
  set y [row_y [expr {($top - $row_y0) / double($dbu) - $back_gap - [[$cons2 getMaster] getHeight] / double($dbu)}] floor]
  $cons2 setPlacementStatus PLACED
  place_on_grid $cons2 [[$cons2 getBBox] xMin] $y R0
  puts "FLOORPLAN: C2 back to back with G5"
}

# Centre band between the rows S3 and N3
set band_y0 [[[dict get $macros gain3] getBBox] yMax]
set band_y1 [[[dict get $macros gain0] getBBox] yMin]

# C0 above C1, back to back in the band's middle, ISLAND_EAST (130) um from the east edge
set cons0 [dict get $macros cons0]
set cons1 [dict get $macros cons1]
set cons_width [[$cons0 getMaster] getWidth]
set cons_height [[$cons0 getMaster] getHeight]
set middle [expr {($band_y0 + $band_y1) / 2.0 / $dbu}]
set x [to_grid [expr {$core_width - $cons_width / double($dbu) - $::env(ISLAND_EAST)}] $row_x0 $site_width $dbu round]
place_on_grid $cons0 $x [row_y [expr {$middle + $back_gap / 2.0 - $row_y0 / double($dbu)}] round] MX
place_on_grid $cons1 $x [row_y [expr {$middle - $back_gap / 2.0 - $cons_height / double($dbu) - $row_y0 / double($dbu)}] round] R0

# Give every macro its halo and cut the rows around it
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
# With EAST_INSET, the halo of the east column reaches the core's edge, so that the strip there has no rows and carries wires only.
dict for {name inst} $macros {
  set east_halo $halo
  if {$::env(EAST_INSET) > 0 && $name in {ff2 ff5 gain2 gain5 cons2 cons3}} {
    set east_halo [expr {$core_x1 - [[$inst getBBox] xMax]}]
  }
  odb::dbBox_create $inst $halo $halo $east_halo $halo
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Block the narrow slots between back-to-back macros; the taller pocket over C2 stays open
proc block_between {block lower upper} {
  set low [$lower getBBox]
  set high [$upper getBBox]
  if {[$high yMin] - [$low yMax] > 20 * [$block getDbUnitsPerMicron]} {
    return
  }
  set x0 [expr {max([$low xMin], [$high xMin])}]
  set x1 [expr {min([$low xMax], [$high xMax])}]
  odb::dbBlockage_create $block $x0 [$low yMax] $x1 [$high yMin]
}
foreach {lower upper} {ff3 gain0 ff4 gain1 ff5 gain2 gain6 gain3 gain7 gain4 cons2 gain5 cons1 cons0} {
  block_between $block [dict get $macros $lower] [dict get $macros $upper]
}

# With BLOCK_C2_POCKET, keep the pocket over C2 free of cells. It has no macro pins, and its only ways out are its west mouth
# and the strip at the die's east edge.
if {$::env(BLOCK_C2_POCKET)} {
  set low [[dict get $macros cons2] getBBox]
  set high [[dict get $macros gain5] getBBox]
  odb::dbBlockage_create $block [$low xMin] [$low yMax] [$low xMax] [$high yMin]
  puts "FLOORPLAN: pocket over C2 blocked"
}

# Report the macro places
set report [open $::env(REPORTS_DIR)/floorplan_macros.txt w]
puts $report [format "%-8s %-40s %-4s %10s %10s %10s %10s" macro instance orient x0 y0 x1 y1]
foreach name [lsort -dictionary [dict keys $macros]] {
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  puts $report [format "%-8s %-40s %-4s %10.3f %10.3f %10.3f %10.3f" $name [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

# Read the pin table
set pin_file [open $::env(FLOW_DIR)/pins.csv]
set pin_rows [dict create]
set header {}
while {[gets $pin_file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$header eq ""} {
    set header $line
    if {$header ne "pin,edge,layer,position_um"} {
      error "FLOORPLAN: pins.csv starts with '$header', expected the header pin,edge,layer,position_um"
    }
    continue
  }
  set fields [split $line ,]
  lassign $fields name edge layer position
  if {[llength $fields] != 4 || $edge ni {west east north south} || ![string is double -strict $position]} {
    error "FLOORPLAN: cannot read the pin row '$line'"
  }
  if {[dict exists $pin_rows $name]} {
    error "FLOORPLAN: pin $name has two rows"
  }
  set edge_layer [expr {$edge in {west east} ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
  if {$layer ne $edge_layer} {
    error "FLOORPLAN: pin $name on the $edge edge is on $layer, expected $edge_layer"
  }
  dict set pin_rows $name [list $edge $layer $position]
}
close $pin_file

# Match the rows with the ports
set without_row {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_rows $name]} {
    lappend without_row $name
  }
}
set without_port {}
foreach name [dict keys $pin_rows] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend without_port $name
  }
}
if {[llength $without_row] || [llength $without_port]} {
  error "FLOORPLAN: ports without a pin row: [llength $without_row] [lrange $without_row 0 4];\
    pin rows without a port: [llength $without_port] [lrange $without_port 0 4]"
}

# Place each pin with its outer end on the die edge
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pin_width 0.2
set pin_length 0.72
set half [expr {$pin_length / 2.0}]
dict for {name row} $pin_rows {
  lassign $row edge layer position
  switch $edge {
    west {set location [list $half $position]; set size [list $pin_length $pin_width]}
    east {set location [list [expr {$die_x1 - $half}] $position]; set size [list $pin_length $pin_width]}
    north {set location [list $position [expr {$die_y1 - $half}]]; set size [list $pin_width $pin_length]}
    south {set location [list $position $half]; set size [list $pin_width $pin_length]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
puts "FLOORPLAN: placed [dict size $pin_rows] pins from pins.csv"

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def

# Regions of the floorplan

# Find the macro rows and columns from the placed macros
set core [$block getCoreArea]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_(gain|ff|cons)\D{0,4}(\d+)} [$inst getName] -> kind index]} {
    dict set macros $kind$index [$inst getBBox]
  }
}
proc edge {name side} {
  global macros
  return [[dict get $macros $name] $side]
}
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]
set west_gap [list [edge ff0 xMax] [edge ff1 xMin]]
set east_gap [list [edge ff1 xMax] [edge ff2 xMin]]
set south_top [expr {max([edge ff6 yMax], [edge ff7 yMax])}]
set south_channel [list $south_top [edge gain6 yMin]]
set band [list [expr {max([edge gain3 yMax], [edge gain4 yMax])}] [expr {min([edge gain0 yMin], [edge gain1 yMin])}]]
set north_channel [list [expr {max([edge ff3 yMax], [edge ff4 yMax])}] [edge ff0 yMin]]
set island [list [edge cons1 xMin] [edge cons1 yMin] [edge cons0 xMax] [edge cons0 yMax]]

# Regions as lists of boxes; the island is taken out of the band below
set regions [dict create]
dict set regions centre_band [list [list $x0 [lindex $band 0] $x1 [lindex $band 1]]]
set gap_boxes {}
foreach gap [list $west_gap $east_gap] {
  lassign $gap gx0 gx1
  foreach {from to} [list $y0 [lindex $south_channel 0] [lindex $south_channel 1] [lindex $band 0] \
      [lindex $band 1] [lindex $north_channel 0] [lindex $north_channel 1] $y1] {
    lappend gap_boxes [list $gx0 $from $gx1 $to]
  }
}
dict set regions column_gaps $gap_boxes
dict set regions channels [list [list $x0 {*}$south_channel $x1] [list $x0 [lindex $north_channel 0] $x1 [lindex $north_channel 1]]]

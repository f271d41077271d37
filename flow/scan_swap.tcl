# Scan flop swap

# Replace each register by the scan flop of the same size, keeping its name
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set registers {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend registers [list [$inst getName] $inst]
  }
}
set registers [lsort -dictionary -index 0 $registers]

# Tie scan data and enable low, one tie cell for every four flops in name order, so that
# the chains can be stitched after placement without a tie cell for each pin
set tie_master [$db findMaster sg13g2_tielo]
set flops_per_tie 4
set count 0
set tie_net {}
foreach entry $registers {
  lassign $entry name inst
  if {$count % $flops_per_tie == 0} {
    set tie_name scan_tie_[expr {$count / $flops_per_tie}]
    set tie_net [odb::dbNet_create $block ${tie_name}_net]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm L_LO] connect $tie_net
  }
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCD] connect $tie_net
  [$flop findITerm SCE] connect $tie_net
  incr count
}
puts "SCAN: $count registers swapped for scan flops, [expr {($count + $flops_per_tie - 1) / $flops_per_tie}] tie cells"

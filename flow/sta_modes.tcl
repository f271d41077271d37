# Placed timing in every mode

# Read the corner's libraries and the layout, placed or routed
set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(STA_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(STA_DEF)

# Take extracted wires where there are some, else estimate them from placement as the placement step does
if {[info exists ::env(STA_SPEF)]} {
  read_spef $::env(STA_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Read the mode's constraints
read_sdc constraints/ifb_$mode.sdc

# Report the worst slacks
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "MODE %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $mode $corner $setup $tns $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Insertion delay and skew of each clock in the mode
if {[info exists ::env(STA_SPEF)]} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    report_clock_latency -clock $name -digits 3
    report_clock_skew -clock $name -digits 3
  }
}

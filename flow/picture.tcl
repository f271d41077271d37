# Picture of the layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and the grid, with the signal and clock wiring only if asked
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
gui::set_display_controls "Nets/Signal" visible $routes
gui::set_display_controls "Nets/Clock" visible $routes
gui::set_display_controls "Instances/Physical/*" visible true
set width 3030
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_PNG)

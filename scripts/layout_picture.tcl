# Layout picture of a placed or routed level (DEF, LEFS, PNG and WIDTH)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}]
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Nets/*" visible false
save_image -width $width $::env(PNG)

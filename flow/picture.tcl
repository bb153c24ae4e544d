set tech $::env(FLOW_TECH)
set handle [open $tech/lefs.txt]
foreach lef [split [string trim [read $handle]] "\n"] {
  read_lef $lef
}
close $handle
if {[info exists ::env(FLOW_BLOCKS)]} {
  foreach view $::env(FLOW_BLOCKS) {
    read_lef $view.lef
  }
}
read_def $::env(PICTURE_DEF)

# supply straps would hide the cells
set options [list -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options $::env(PICTURE_PNG)

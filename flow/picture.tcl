set tech $::env(FLOW_TECH)
set handle [open $tech/lefs.txt]
foreach lef [split [string trim [read $handle]] "\n"] {
  read_lef $lef
}
close $handle
read_def $::env(PICTURE_DEF)
save_image -resolution 0.05 $::env(PICTURE_PNG)

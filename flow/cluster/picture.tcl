# Cluster picture
source [file join [file dirname [info script]] settings.tcl]

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(CLUSTER_SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Draw the whole outline, by default at 0.3 um a pixel, supply nets hidden so that the cells show
set resolution 0.3
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

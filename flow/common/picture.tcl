# Layout picture

source $::env(FLOW_DIR)/common/cells.tcl
foreach lef [cell_lefs] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Show cells, pins and the M5 and M6 straps, without the rails
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
} else {
  set resolution 0.1
}
save_image -resolution $resolution -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(PICTURE_FILE)

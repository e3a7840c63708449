# Layout picture

source $::env(FLOW_DIR)/common/cells.tcl
foreach lef [cell_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, pins and the M5 and M6 straps, without the rails
save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(PICTURE_FILE)

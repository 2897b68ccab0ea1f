# ------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed level
# ------------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image \
  -resolution     $::env(FLOW_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $::env(FLOW_IMAGE)

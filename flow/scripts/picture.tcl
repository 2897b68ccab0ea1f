# ------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed level
# ------------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# A placed level shows its cells alone, a routed one its metal too
if {[info exists ::env(FLOW_ROUTED)]} {
  save_image -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
} else {
  save_image \
    -resolution     $::env(FLOW_RESOLUTION) \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    $::env(FLOW_IMAGE)
}

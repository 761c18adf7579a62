# a small picture of the routed top for the documents, 0.4 um a pixel
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(LAYOUT_IMAGE)

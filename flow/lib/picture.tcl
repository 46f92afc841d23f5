# Layout picture of a stage's DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
if {[info exists ::env(FLOW_BLOCKS)]} {
  foreach entry $::env(FLOW_BLOCKS) {
    lassign [split $entry :] block_name block_folder
    read_lef $block_folder/$block_name.lef
  }
}
read_def $::env(FLOW_BUILD)/$::env(FLOW_DEF)

# cells and macros over the signal layers; supply straps and fill hidden
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(FLOW_IMAGE)

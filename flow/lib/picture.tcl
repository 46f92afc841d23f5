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
proc save_picture {} {
  save_image -width 600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(FLOW_IMAGE)
}

# Spare cells (instances spare_<kkk>_<kind>) are drawn in highlight group 4,
# orange, so that their groups stand out from the cells and wires. Highlights
# need the GUI, so that picture is saved through the GUI, run as a script and
# not interactive; a layout without spares is saved as before.
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    incr spare_cells
  }
}
puts "picture: $spare_cells spare cells (spare_*) highlighted"
file delete -force $::env(FLOW_IMAGE)
if {$spare_cells > 0} {
  gui::show {
    select -type Inst -name "spare_*" -highlight 4
    save_picture
  } false
} else {
  save_picture
}
if {![file exists $::env(FLOW_IMAGE)]} {
  error "picture: no image written to $::env(FLOW_IMAGE)"
}

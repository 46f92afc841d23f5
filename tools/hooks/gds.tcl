# GDS of the final database, with the kit's cell layouts and the layouts of hardened blocks: write_gds of laypnr
set gds_file [lindex $::hook_args 0]
set cell_gds [glob $::platform/gds/asap7sc7p5t_28_*_220121a.gds]

# A block's views lie in BUILD/BLOCK/abstract and its layout in BUILD/BLOCK/final/final.gds.
set block_names {}
dict for {block_name block_folder} $::block_views {
  set block_gds [file dirname $block_folder]/final/final.gds
  if {![file exists $block_gds]} {
    error "no layout of $block_name at $block_gds"
  }
  lappend cell_gds $block_gds
  lappend block_names $block_name
}

set block_options {}
if {[llength $block_names] > 0} {
  set block_options [list -blocks $block_names]
}
write_gds -tech $::platform/KLayout/asap7.lyt -cells $cell_gds {*}$block_options \
  -allow_empty {fakeregfile_.*} $gds_file

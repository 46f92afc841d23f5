# Abstract views of a finished block for the level above: LEF, and Liberty of one corner a run

source flow/lib/setup.tcl

set corner $::env(FLOW_CORNER)
set out_dir $build_dir/abstract
file mkdir $out_dir

read_db $build_dir/6_final.odb
read_libs [list $corner]

# The views are written from the constraints that free scan_en and leave out
# the port drivers, so that the level above sees the scan arcs and no
# driver is counted twice.
set ::SDC_VIEWS 1
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final/final.spef

write_timing_model -corner $corner -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# Placement stage: global placement, scan stitch, buffering, legal placement

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

load_stage 2_floorplan

global_placement -timing_driven -density $place_density

# chains by location, once the flops have their places
scan_stitch $scan_chains $scan_column_width

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_design

estimate_parasitics -placement
report_stage place
save_stage 3_place
write_def $build_dir/3_place.def
report_congestion place

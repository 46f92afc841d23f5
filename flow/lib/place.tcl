# Placement stage: global placement, scan stitch, buffering, legal placement

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

load_stage 2_floorplan

global_placement -timing_driven -density $place_density

# chains by location, once the flops have their places
scan_stitch $scan_chains $scan_column_width

# A buffer at every port that switches, the scan ports included. Later
# repairs would take some away again, so they are kept as placed here.
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [[db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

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

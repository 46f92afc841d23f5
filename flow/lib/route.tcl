# Routing stage: global route, repair on its wires, detailed route

source flow/lib/setup.tcl
source flow/lib/reports.tcl

load_stage 4_cts 1

# Clock nets above the last buffer level stay on the rules' clock layers,
# also those that feed clock gates beside buffers.
set trunk_nets [mfg_clock_trunk_nets]
flow_hook net_layers [join [list [lindex $mfg_clock_layers 0] [lindex $mfg_clock_layers end]] -] $trunk_nets
puts "route: [llength $trunk_nets] clock trunk nets on [join $mfg_clock_layers /]"

global_route -congestion_report_file $report_dir/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

report_stage route
save_stage 5_route

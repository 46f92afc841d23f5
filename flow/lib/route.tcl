# Routing stage: global route, repair on its wires, detailed route

source flow/lib/setup.tcl
source flow/lib/reports.tcl

load_stage 4_cts 1

# Clock nets above the last buffer level stay on the rules' clock layers,
# also those that feed clock gates beside buffers.
set trunk_nets [mfg_clock_trunk_nets]
flow_hook net_layers [join [list [lindex $mfg_clock_layers 0] [lindex $mfg_clock_layers end]] -] $trunk_nets
puts "route: [llength $trunk_nets] clock trunk nets on [join $mfg_clock_layers /]"

# A level may accept a few overflowing gcell edges (route_overflow_limit)
# where global routing cannot model the access to a block's pins; the
# detailed router then has to finish them clean.
set overflow_limit 0
if {[info exists route_overflow_limit]} {
  set overflow_limit $route_overflow_limit
}
if {$overflow_limit > 0} {
  # The router writes the report only where edges overflow.
  file delete -force $report_dir/route.congestion.rpt
  global_route -allow_congestion -congestion_report_file $report_dir/route.congestion.rpt
  set overflow 0
  if {[file exists $report_dir/route.congestion.rpt]} {
    set in [open $report_dir/route.congestion.rpt]
    set overflow [regexp -all {violation type:} [read $in]]
    close $in
  }
  puts "route: $overflow overflowing gcell edges after global routing, $overflow_limit accepted"
  if {$overflow > $overflow_limit} {
    error "global routing left $overflow overflowing gcell edges"
  }
} else {
  global_route -congestion_report_file $report_dir/route.congestion.rpt
}
estimate_parasitics -global_routing
time_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# A level with planned broadcast trees splits, on the global route's
# wires, every tree span whose load slew reads over route_span_slew ps,
# so that the detailed router routes the new buffers with the rest.
if {[info exists route_span_slew]} {
  source flow/lib/spans.tcl
  estimate_parasitics -global_routing
  set slews {}
  foreach pin [get_pins -quiet bcast_*/A] {
    lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set bins [dict create]
  foreach slew $slews {
    dict incr bins [expr {int($slew / 40) * 40}]
  }
  puts "route: tree node input slews on the global route (ps, 40 ps bins): [lsort -integer -stride 2 -index 0 $bins]"
  split_tree_spans $route_span_slew $broadcast_root_cell route
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

report_stage route
save_stage 5_route

# Registers that each input port reaches, with their distance from the port
# and the worst setup slack from it (CHECK_DB, with CHECK_SPEF if given)

source flow/lib/setup.tcl

set check_db $::env(CHECK_DB)
set check_dir $::env(CHECK_DIR)
set reach_limit $::env(CHECK_REACH_UM)
file mkdir $check_dir

set ::clock_tree_built 1
read_db $check_db
read_libs
uplevel #0 [list source $block_dir/setup.tcl]
set_wire_values
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
read_constraints
set_mode func

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $check_dir/port_reach.tsv w]
puts $out "port\tendpoint\tdistance_um\tslack_ps"
set far {}
set ports 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name eq "rst_n"} {
    continue
  }
  incr ports
  lassign [port_location $port] px py
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [$path pin]
    if {[$pin instance] eq "NULL" || [$pin instance] eq ""} {
      continue
    }
    lassign [pin_location $pin] x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set slack [sta::time_sta_ui [$path slack]]
    puts $out [format "%s\t%s\t%.1f\t%.1f" $name [get_full_name $pin] $distance $slack]
    if {$distance > $reach_limit} {
      lappend far [list $slack $name [get_full_name $pin] $distance]
    }
  }
}
close $out

set report [open $check_dir/port_reach.rpt w]
puts $report "input ports: $ports; endpoints farther than $reach_limit um from their port: [llength $far]"
foreach entry [lsort -real -index 0 $far] {
  lassign $entry slack name pin distance
  puts $report [format "  %-24s %-60s %7.1f um %8.1f ps" $name $pin $distance $slack]
}
close $report
puts "port reach: $ports input ports, [llength $far] endpoints farther than $reach_limit um"

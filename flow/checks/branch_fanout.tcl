# Where the branch inputs end (design review row P-5): every timing
# endpoint that the top's br_* input ports reach through wires and cells,
# grouped by register bus, with the registers behind each clock gate
# reached. Reads CHECK_DB; fails when the ports or their endpoints are
# not found.

source flow/lib/setup.tcl
read_db $::env(CHECK_DB)
read_libs
set ::clock_tree_built 1
read_sdc $sdc_file

set ports [get_ports -quiet {br_*}]
set inputs {}
foreach port $ports {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
if {[llength $inputs] == 0} {
  error "branch fanout: no br_* input port"
}
proc bus_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {/[A-Za-z0-9_]+$} $name {} name
  return $name
}
set ends [get_fanout -from $inputs -endpoints_only -flat]
if {[llength $ends] == 0} {
  error "branch fanout: the br_* inputs reach no endpoint"
}
set groups [dict create]
foreach end $ends {
  dict incr groups [bus_name [get_full_name $end]]
}
puts "branch fanout: [llength $inputs] input ports reach [llength $ends] endpoints"
foreach group [lsort [dict keys $groups]] {
  set line "  [dict get $groups $group] $group"
  if {[string match clockgate* $group]} {
    set gated [dict create]
    foreach pin [get_fanout -from [get_pins $group/GCLK] -endpoints_only -flat] {
      dict incr gated [bus_name [get_full_name $pin]]
    }
    append line " gates [join [lmap {bus count} $gated {string cat $bus " (" $count ")"}] {, }]"
  }
  puts $line
}

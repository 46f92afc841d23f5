# Checks of a placed database (CHECK_DB), reported in CHECK_DIR

source flow/lib/setup.tcl
source flow/lib/reports.tcl

set check_db $::env(CHECK_DB)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set failures {}
set passes {}

proc check_result {name failed message} {
  global failures passes
  if {$failed} {
    lappend failures "$name: $message"
  } else {
    lappend passes $name
  }
}

# Object queries of the constraints, looked up again one pattern at a time.
# A pattern that finds nothing leaves its constraint without effect, which
# the timer only warns about.
set unmatched {}
set watched_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc record_unmatched {command arguments} {
  set valued {-of_objects -filter -hsc}
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $valued} {
      incr index
      lappend options $word [lindex $arguments $index]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options || "-of_objects" in $options} {
    return
  }
  foreach pattern $patterns {
    if {[llength [::unwatched_$command -quiet {*}$options $pattern]] == 0} {
      lappend ::unmatched "$command $pattern"
    }
  }
}

proc watch_queries {} {
  foreach command $::watched_queries {
    rename ::$command ::unwatched_$command
    proc ::$command {args} "
      record_unmatched $command \$args
      return \[uplevel 1 \[list ::unwatched_$command {*}\$args\]\]
    "
  }
}

proc unwatch_queries {} {
  foreach command $::watched_queries {
    rename ::$command {}
    rename ::unwatched_$command ::$command
  }
}

# the placed database, loaded as the next stage would load it
read_db $check_db
read_libs
source $block_dir/setup.tcl
watch_queries
read_constraints
unwatch_queries
set_layout_cells
set_wire_values
apply_routing_layers
read_rules

set unmatched [lsort -unique $unmatched]
check_result "constraints match" [expr {[llength $unmatched] > 0}] \
  "[llength $unmatched] patterns find nothing: [lrange $unmatched 0 9]"

# The flow's own gate of the placement stage: endpoints and ports timed in
# both modes, macros inside the core, on the grid and apart, supplies whole.
set failed [catch {check_design} message]
check_result "endpoints timed, macros legal, supplies whole" $failed $message

set failed [catch {check_placement -verbose -report_file_name $check_dir/placement.rpt} message]
check_result "legal placement" $failed $message

# A cell whose supply pin is on no net is not seen by the grid check.
set loose {}
foreach inst [[db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_result "supply pins joined" [expr {[llength $loose] > 0}] \
  "[llength $loose] supply pins on no supply net: [lrange $loose 0 9]"

set report [open $check_dir/place_checks.rpt w]
puts $report "database $check_db"
foreach name $passes {
  puts $report "PASS $name"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

foreach name $passes {
  puts "place checks: PASS $name"
}
foreach failure $failures {
  puts "place checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}

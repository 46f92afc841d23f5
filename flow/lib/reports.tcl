# Stage reports: size, timing, worst paths, and a metrics file for the run table

# cells and area without fill, taps and macros; macros apart
proc design_figures {} {
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob -- [$master getType] {
      BLOCK* {
        set macro_area [expr {$macro_area + $area}]
      }
      CORE_SPACER -
      CORE_ANTENNACELL {
      }
      CORE_WELLTAP -
      ENDCAP* {
        set tap_area [expr {$tap_area + $area}]
      }
      default {
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
          continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  set core [[db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  return [dict create cells $cells cell_area_um2 $cell_area macro_area_um2 $macro_area \
    core_area_um2 $core_area utilisation_pct $utilisation]
}

# logic depth of a path: cells between its start and end
proc path_depth {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  set start [get_property $path_end startpoint]
  set depth [llength $insts]
  if {![get_property $start is_port]} {
    incr depth -1
  }
  set end [get_property $path_end endpoint]
  if {![get_property $end is_port]} {
    incr depth -1
  }
  return $depth
}

# the worst setup paths, one line each: slack, depth, start, end
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out "slack_ps\tdepth\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%.1f\t%d\t%s\t%s" [get_property $path_end slack] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $out
}

proc write_metrics {stage figures} {
  global report_dir
  set out [open $report_dir/$stage.metrics w]
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
}

proc report_stage {stage} {
  global report_dir
  set figures [design_figures]
  if {[llength [all_clocks]] > 0} {
    dict set figures setup_wns_ps [sta::worst_slack -max]
    dict set figures setup_tns_ps [sta::total_negative_slack -max]
    dict set figures hold_wns_ps [sta::worst_slack -min]
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$stage.hold.rpt
    report_worst_paths $report_dir/$stage.paths.tsv 50
  }
  write_metrics $stage $figures
  dict for {key value} $figures {
    puts [format "%s %s: %s" $stage $key $value]
  }
  flow_hook report $stage
}

# Congestion estimate from a global route that is not kept; its guides
# serve the wire budget.
proc report_congestion {stage} {
  global report_dir
  global_route -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt \
    -guide_file $report_dir/$stage.guide -verbose
}

# A placed level must have every endpoint timed in both modes, its macros
# legal and its supplies whole; the stage fails otherwise.
proc check_design {} {
  foreach mode {func shift} {
    set_mode $mode
    if {![check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -loops]} {
      error "constraints of mode $mode leave ports or endpoints untimed"
    }
    # Every register's clock pin has a clock, but the spare flops' (spare_*),
    # which are tied (flow/lib/spares.tcl).
    set unclocked {}
    set spares 0
    foreach pin [all_registers -clock_pins] {
      if {[llength [get_property $pin clocks]] > 0} {
        continue
      }
      if {[string match spare_* [get_full_name $pin]]} {
        incr spares
      } else {
        lappend unclocked [get_full_name $pin]
      }
    }
    if {[llength $unclocked] > 0} {
      error "mode $mode leaves [llength $unclocked] register clock pins without a clock, such as [lindex $unclocked 0]"
    }
    puts "check: mode $mode, every register clock pin clocked but $spares tied ones of spare flops"
  }
  set_scene slow

  set core [[db_block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [[db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [[$inst getBBox] getBox]
    if {![$inst isPlaced] || ![$core contains $box]} {
      error "macro [$inst getName] is not placed inside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
      if {[$box overlaps $other]} {
        error "macro [$inst getName] overlaps another"
      }
    }
    lappend boxes $box
  }

  foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
      error "supply $net_name is not whole"
    }
  }
}

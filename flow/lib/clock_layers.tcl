# Clock trunk nets that leave their clock layers on the routed database,
# found by the project's rule checker (scripts/mfg_check.py, clock-layer
# rule) and routed again; both levels' ECO steps use it.
#
# A trunk net that the checker finds below its clock layers away from its
# pins loses the tree's double-spacing rule and is routed again. On the
# top's run top_final_3 the router changed M6 tracks through short M5 and
# M4 jogs on nine trunk nets, in the crowded stretches between M7 strap
# pairs; routed again without the rule, eight of them kept to their layers
# within three rounds. On the bank of the release 1.1 candidate run one
# net (clknet_1_0_0_clk) kept a 0.12 um M4 piece away from its pins.

# names of the trunk nets that the rule checker finds off their layers
proc clock_layer_nets {round} {
  global build_dir block_views
  set def $build_dir/logs/clock_layers_$::clock_layer_pass$round.def
  set report $build_dir/logs/clock_layers_$::clock_layer_pass$round.json
  file delete $report
  write_def $def
  set lefs {}
  dict for {block_name block_folder} $block_views {
    lappend lefs --lef $block_folder/$block_name.lef
  }
  catch {exec python3 scripts/mfg_check.py --rules $build_dir/mfg/rules.json --def $def {*}$lefs --report $report} output
  if {![file exists $report]} {
    error "the rule checker wrote no report: $output"
  }
  set in [open $report]
  set text [read $in]
  close $in
  file delete $def
  set names {}
  foreach {whole name} [regexp -all -inline {"net (\S+?)(?::| has)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# up to $rounds rounds of rerouting; returns the count of nets still off their layers
proc route_clock_layers {rounds} {
  global report_dir signal_layers
  for {set round 1} {$round <= $rounds} {incr round} {
    set names [clock_layer_nets $round]
    puts "eco: clock layers, round $round: [llength $names] trunk nets leave their clock layers away from their pins ([join $names {, }])"
    if {[llength $names] == 0} {
      return 0
    }
    global_route -start_incremental
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      $net setNonDefaultRule NULL
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/clock_layers_$::clock_layer_pass$round.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    puts "eco: clock layers, round $round: [finish_route] router violations left"
  }
  return [llength [clock_layer_nets [incr rounds]]]
}

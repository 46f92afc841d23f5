# Top ECO steps on the routed database

# V7 vias at the ends of the M7 straps, at the die's top and at the
# notch's edge, where a strap ends inside the M8 strap it meets: the deck
# wants M7 to enclose a V7 by 11 nm on two opposite sides (V7.M7.EN.1, 40
# markers in top_final_2's sign-off). Those vias go; every strap keeps its
# V7 vias to the other M8 straps, 6.4 um apart.
proc strap_end_vias {net_name reach} {
  set net [[db_block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x < $x0 || $x > $x1} {
          continue
        }
        if {abs($y - $y1) < $reach || abs($y - $y0) < $reach} {
          lappend found $box
          break
        }
      }
    }
  }
  return $found
}

foreach net_name {VDD VSS} {
  set vias [strap_end_vias $net_name [dbu 1.0]]
  foreach box $vias {
    odb::dbSBox_destroy $box
  }
  puts "eco: $net_name loses [llength $vias] V7 vias at the ends of M7 straps"
}

source flow/lib/spans.tcl

# markers the detailed router left
set router_left [finish_route]
puts "eco: $router_left router violations left after mending"

# Nets that the router's last markers name lose their wires and are routed
# again on the rest, up to three rounds.
proc marker_nets {report} {
  set in [open $report]
  set text [read $in]
  close $in
  set names {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Nets that the router's markers name lose their wires and are routed
# again, up to three rounds; returns the violations left.
proc mend_markers {router_left markers label} {
  global report_dir signal_layers
  set round 0
  while {$router_left > 0 && $round < 3} {
    incr round
    set names [marker_nets $markers]
    if {[llength $names] == 0} {
      break
    }
    global_route -start_incremental
    foreach name $names {
      set net [[db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set markers $report_dir/${label}_$round.drc.rpt
    detailed_route -output_drc $markers -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    set router_left [finish_route]
    puts "eco: $label round $round routed [llength $names] nets again; $router_left violations left"
  }
  return $router_left
}

set router_left [mend_markers $router_left $report_dir/route.drc.rpt eco]

source flow/lib/clock_layers.tcl
set ::clock_layer_pass before_repair_
if {$router_left == 0} {
  set clock_layer_left [route_clock_layers 5]
  puts "eco: $clock_layer_left trunk nets leave their clock layers before timing repair"
}

# Setup, hold, slew and capacitance on extracted wires, both modes and
# corners; each round is routed and extracted again, and a round that
# makes things worse is undone. Port budgets are read again on the
# extracted wires first, so that they count from the register that the
# sign-off takes. On top_final_3's worst store-data input that left the
# flow at +0.5 ps and the sign-off at -5.3 ps (one reference register for
# both corners here, one a corner there, and the sign-off's own
# extraction), so hold is repaired to twice that difference.
# Extraction refuses a layout with shorts, so with markers left the repair
# is not tried and the stage fails later.
set eco_hold_margin 12
if {$router_left == 0} {
  # The timer takes an extraction only by -for_timing (or by write_spef and
  # read_spef). Up to the release 1.1 candidate run (7dd0aaf) this step
  # extracted without it, so the port budgets and the slew step below read
  # the wires' estimates: the step freed no node, and that run's final
  # layout kept four node inputs over the flow's 300 ps on its own
  # extraction (bcast_t15821/A 323.6 ps), which the sign-off's extraction
  # put under the cells' 320.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  time_ports
  # The banks' clocks against the top's registers on the extracted wires
  # (flow/lib/clock_offsets.tcl): pad buffers in front of a bank tap that
  # the routed trunks left early, before repair sees the clocks.
  source flow/lib/clock_offsets.tcl
  set_mode func
  lassign [offset_table $clock_offset_corners] count top offsets
  offset_report before $clock_offset_corners $count $top $offsets
  lassign [offset_pad_delays [dict keys $clock_offset_corners]] pairs delays
  dict for {scene delay} $delays {
    puts [format "clock offsets: a pad buffer %.1f ps at %s (%d steps of the pad chains)" $delay $scene $pairs]
  }
  # Register taps that the routed trunks left late give back pads of their
  # own first; the bank taps are then padded against the top's mean as it
  # will be without them.
  set register_table [offset_register_table $clock_offset_corners]
  set register_counts [offset_register_pads $clock_offset_corners $register_table $delays $clock_offset_max_pads \
    $clock_offset_gain]
  set shift [offset_register_shift $register_table $register_counts $delays $count]
  dict for {tap values} $offsets {
    dict for {scene value} $values {
      dict set offsets $tap $scene [expr {$value + [dict get $shift $scene]}]
    }
  }
  dict for {scene value} $shift {
    puts [format "clock offsets: the top's mean moves by %+.1f ps at %s" $value $scene]
  }
  set locked [lock_placed]
  set offset_nets [offset_remove $register_counts]
  lappend offset_nets {*}[offset_insert [offset_pads $clock_offset_corners $offsets $delays $clock_offset_max_pads \
    $clock_offset_gain] $clock_pad_cell]
  set offset_nets [lsort -unique $offset_nets]
  detailed_placement
  unlock_placed $locked
  if {[llength $offset_nets] > 0} {
    global_route -start_incremental
    foreach name $offset_nets {
      set net [[db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/offsets.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    puts "eco: clock offsets: [finish_route] router violations left"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    time_ports
    set_mode func
    lassign [offset_table $clock_offset_corners] count top offsets
    offset_report after $clock_offset_corners $count $top $offsets
    offset_register_pads $clock_offset_corners [offset_register_table $clock_offset_corners] $delays 0 \
      $clock_offset_gain
  }
  # Repair holds every slew to the span split's limit below, so that the
  # split after it finds few spans: in the fourth release 1.3 trial (5c6b300)
  # repair to 300 ps left 49 spans over 280 ps, and routing their 49 new
  # buffers through the crowded T1/spine junction left 1,771 violations
  # (release 1.2: 38 spans, closed). Repair routes its own changes.
  set route_slew $flow_max_slew
  set flow_max_slew [expr {$route_slew - 20}]
  time_ports
  # A planned tree node whose load pins come within 30 ps of the slew
  # limit on extracted wires is given back to repair, which may then size
  # it or buffer its span: in the release run of ced55b4 one span from a
  # spine repeater to T1's junction went over M2 and M3 and left 363 ps at
  # the junction's input (336 ps in the sign-off), against 320.
  set freed 0
  foreach inst [get_cells bcast_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $flow_max_slew - 30} {
      unset_dont_touch $inst
      incr freed
    }
  }
  puts "eco: $freed tree nodes near the slew limit given back to repair"
  repair_routed_timing -setup_margin $setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  set flow_max_slew $route_slew
  time_ports
  # Tree spans that repair leaves near the slew limit get a buffer half way
  # between their driver and the load pin. Repair did not mend them: on
  # the build of commit c1200e7 two node inputs stayed over the cells'
  # 320 ps in the sign-off (bcast_t15997/A 332.3 ps at SS), spans of 150 to
  # 200 um routed from one BUFx12f, which run 6 kOhm and 50 fF on M4 to M7
  # (trial builds trialA and trialB). The flow's extraction reads such a
  # pin about 7% above the sign-off's (341.7 against 318.2 ps on trialA),
  # so every load pin of a tree node over span_slew_limit ps is split.
  set span_slew_limit [expr {$flow_max_slew - 20}]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set locked [lock_placed]
  set span_nets [split_tree_spans $span_slew_limit $broadcast_root_cell eco]
  detailed_placement
  unlock_placed $locked
  if {[llength $span_nets] > 0} {
    global_route -start_incremental
    foreach name $span_nets {
      set net [[db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/spans.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    puts "eco: spans: [finish_route] router violations left"
  }
  # Up to five rounds, as before repair: on the build of commit c1200e7 two
  # rounds left clk_pad42983 with an M2 piece, which failed the rule check.
  set ::clock_layer_pass after_repair_
  set clock_layer_left [route_clock_layers 5]
  puts "eco: $clock_layer_left trunk nets leave their clock layers after timing repair"
  # Last rounds on the final wires: every load pin over the flow's slew
  # limit gets a buffer half way from its driver (split_slow_loads in
  # flow/lib/spans.tcl), then the clock layers again, up to three rounds.
  # On the trial build t_off (the clock offsets step on 09ea849's route)
  # the routes after the span split took the span from bcast_spine6067
  # round a detour (123.6 um after the route stage, 194.4 um at the end:
  # 565 ps at bcast_t16065/A, 523 ps in the sign-off), and repair left a
  # bank output that runs 184 um to three loads (remap52251/A1, 381 ps):
  # nine pins over 300 ps, six over the cells' 320.
  for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set locked [lock_placed]
    set slow_nets [split_slow_loads $flow_max_slew $broadcast_root_cell $final_slew_cell eco]
    detailed_placement
    unlock_placed $locked
    if {[llength $slow_nets] == 0} {
      break
    }
    global_route -start_incremental
    foreach name $slow_nets {
      set net [[db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/slews_$round.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    puts "eco: slews, round $round: [finish_route] router violations left"
    set ::clock_layer_pass slews_${round}_
    set clock_layer_left [route_clock_layers 5]
    puts "eco: slews, round $round: $clock_layer_left trunk nets leave their clock layers"
  }
} else {
  puts "eco: no repair on extracted wires, since the route is not clean"
}

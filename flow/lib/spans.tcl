# Broadcast tree spans: a load pin of a planned tree node (bcast_*) whose
# slew reads over a limit on the current parasitics gets a buffer half way
# between the node and the pin. The tree's nodes are kept (dont_touch); the
# span's two ends are freed for the insertion alone. Returns the nets whose
# pins changed: the new buffer's input and output nets.
proc split_tree_spans {limit cell label} {
  set span_loads {}
  foreach inst [get_cells -quiet bcast_*] {
    set driver [[db_block] findInst [get_full_name $inst]]
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend span_loads [list [get_full_name $pin] $driver $slew]
      }
    }
  }
  set span_nets {}
  foreach entry $span_loads {
    lassign $entry pin_name driver slew
    set load [[db_block] findInst [lindex [split $pin_name /] 0]]
    lassign [$driver getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    set kept {}
    foreach node [list $load $driver] {
      if {[$node isDoNotTouch]} {
        lappend kept [get_cells [$node getName]]
        unset_dont_touch [get_cells [$node getName]]
      }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin_name] \
      -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name ${label}_span -net_name ${label}_span]
    foreach kept_cell $kept {
      set_dont_touch $kept_cell
    }
    lappend span_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
    puts [format "%s: span from %s to %s read %.1f ps; %s half way" $label [$driver getName] $pin_name $slew [$buffer getName]]
  }
  puts "$label: [llength $span_loads] tree spans over $limit ps split"
  return [lsort -unique $span_nets]
}

# Load pins over a slew limit on the current parasitics, on any signal net:
# each such net gets one buffer half way between its driver and the centre
# of its slow load pins, which it then drives. A planned tree node's span
# gets tree_cell and the name ${label}_span, as above; any other net
# other_cell and the name load_slew_${label}, which counts with the slew
# repair's buffers. Clock nets and nets that no cell drives are listed and
# left. Returns the nets whose pins changed.
proc split_slow_loads {limit tree_cell other_cell label} {
  set slow {}
  foreach pin [get_pins -hierarchical -quiet *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set rise [get_property $pin slew_max_rise]
    if {$rise eq ""} {
      continue
    }
    set slew [expr {max($rise, [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict lappend slow [get_full_name $net] [list [get_full_name $pin] $slew]
      }
    }
  }
  set changed {}
  set split 0
  dict for {net_name loads} $slow {
    set net [[db_block] findNet $net_name]
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" || $driver eq "NULL"} {
      puts "$label: [llength $loads] slow loads of $net_name left ([expr {$driver eq "NULL" ? "no cell drives it" : "a clock net"}])"
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found x0 y0
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    set kept {}
    foreach load $loads {
      lassign $load pin_name slew
      lassign [split $pin_name /] inst_name
      set load_inst [[db_block] findInst $inst_name]
      lassign [[$load_inst findITerm [lindex [split $pin_name /] end]] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin_name
      if {[$load_inst isDoNotTouch]} {
        lappend kept [get_cells $inst_name]
        unset_dont_touch [get_cells $inst_name]
      }
    }
    if {[$driver_inst isDoNotTouch]} {
      lappend kept [get_cells [$driver_inst getName]]
      unset_dont_touch [get_cells [$driver_inst getName]]
    }
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    if {[string match bcast_* [$driver_inst getName]]} {
      set cell $tree_cell
      set name ${label}_span
    } else {
      set cell $other_cell
      set name load_slew_$label
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [microns [expr {round(($x0 + $x1) / 2)}]] [microns [expr {round(($y0 + $y1) / 2)}]]] \
      -buffer_name $name -net_name $name]
    foreach kept_cell $kept {
      set_dont_touch $kept_cell
    }
    lappend changed [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
    incr split
    puts [format "%s: %s from %s: %d load pins up to %.1f ps (%s); %s half way" $label $net_name [$driver_inst getName] \
      [llength $loads] [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] [join $pins ", "] [$buffer getName]]
  }
  puts "$label: $split nets with load pins over $limit ps split"
  return [lsort -unique $changed]
}

# Cells that an ECO step inserts on routed wires are legalised alone: every
# other placed cell is LOCKED around detailed_placement, since a routed cell
# that legalisation moves leaves its wires behind. (On the second release 1.3
# trial the final stage's split of 160 spans moved existing cells by 1,164 um
# in all, and the incremental route left 9,648 violations.)
proc lock_placed {} {
  set locked {}
  foreach inst [[db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

# by name, since a step may have removed some of them (the pads that the
# register taps give back)
proc unlock_placed {locked} {
  foreach name $locked {
    set inst [[db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

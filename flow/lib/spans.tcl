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

# Top clock tree

# clk comes in at T1's south end. A trunk of buffers runs up T1 to the hub
# and on along S1, and ends in taps: one beside each pair of banks, whose
# clock pins it drives, and one in each register region. The tree builder
# makes the trees under the taps alone, so the trunk stays as drawn; the
# rules keep every net above the last buffer level on M6 and M7.

proc floorplan_value {name} {
  set property [odb::dbIntProperty_find [db_block] $name]
  if {$property eq "NULL"} {
    error "the floorplan left no $name"
  }
  return [$property getValue]
}

proc port_clock_net {port} {
  set bterm [[db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  return [$bterm getNet]
}

foreach name {die_x die_y notch_x notch_y trunk1_x0 trunk1_x1 trunk2_x0 trunk2_x1 spine_y0 spine_y1 row_y_r0 row_y_r1 row_y_r2} {
  set $name [floorplan_value $name]
}
set trunk1_x [expr {($trunk1_x0 + $trunk1_x1) / 2}]
set trunk2_x [expr {($trunk2_x0 + $trunk2_x1) / 2}]
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]

# the banks' clock pin, as high in each bank as in its master
set clock_mterm [[find_master stq_bank] findMTerm clk]
set clock_pin_y [expr {([[$clock_mterm getBBox] yMin] + [[$clock_mterm getBBox] yMax]) / 2}]

# taps: name, place, and the banks whose clock pins they drive
set taps [dict create \
  t1_south [list $trunk1_x [expr {$row_y_r0 + $clock_pin_y}] {c0r0 c1r0}] \
  t1_middle [list $trunk1_x [expr {$row_y_r1 + $clock_pin_y}] {c0r1 c1r1}] \
  t1_north [list $trunk1_x [expr {$row_y_r2 + $clock_pin_y}] {c0r2 c1r2}] \
  t2_south [list $trunk2_x [expr {$row_y_r0 + $clock_pin_y}] {c2r0 c3r0}] \
  hub [list $trunk1_x $spine_y {}] \
  t1_foot [list $trunk1_x [dbu [expr {$trunk1_south_depth / 2}]] {}] \
  t1_head [list $trunk1_x [expr {$die_y - [dbu [expr {$trunk1_north_depth / 2}]]}] {}] \
  spine_west [list [dbu [expr {$spine_west_length / 2}]] $spine_y {}] \
  corner [list [expr {$notch_x - [dbu [expr {$notch_corner_size / 2}]]}] $spine_y {}] \
  spine_east [list [expr {($notch_x + $die_x) / 2}] [expr {$notch_y - [dbu $notch_south_depth]}] {}]]

# bank instance by slot
set slot_bank {}
foreach {name column row} $bank_slots {
  dict set slot_bank $column$row $name
}

# Each bank's clock pin goes to its tap; each register clock pin to the
# nearest register tap.
set clock_net [port_clock_net clk]
set loads {}
foreach tap [dict keys $taps] {
  dict set loads $tap {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set best ""
  if {[[$inst getMaster] isBlock]} {
    dict for {tap value} $taps {
      foreach slot [lindex $value 2] {
        if {[dict get $slot_bank $slot] eq [$inst getName]} {
          set best $tap
        }
      }
    }
  } else {
    lassign [$iterm getAvgXY] found x y
    set distance 1e18
    dict for {tap value} $taps {
      if {[llength [lindex $value 2]] > 0} {
        continue
      }
      set length [expr {abs($x - [lindex $value 0]) + abs($y - [lindex $value 1])}]
      if {$length < $distance} {
        set distance $length
        set best $tap
      }
    }
  }
  if {$best eq ""} {
    error "no clock tap for [$inst getName]"
  }
  dict lappend loads $best "[$inst getName]/[[$iterm getMTerm] getName]"
}

# taps, then the trunk from the far end back to the port
proc clock_buffer {name cell place pins} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list [microns [lindex $place 0]] [microns [lindex $place 1]]] \
    -buffer_name clk_$name -net_name clk_$name]
  set net [[[$inst findITerm Y] getNet] getName]
  [[db_block] findNet $net] setSigType CLOCK
  return $inst
}

set tap_nets {}
set tap_inputs {}
dict for {tap value} $taps {
  if {[llength [dict get $loads $tap]] == 0} {
    continue
  }
  set inst [clock_buffer tap_$tap $clock_tap_cell [lrange $value 0 1] [dict get $loads $tap]]
  dict set tap_inputs $tap "[$inst getName]/A"
  lappend tap_nets [[[$inst findITerm Y] getNet] getName]
  puts [format "clock: tap %s drives %d pins" $tap [llength [dict get $loads $tap]]]
}

proc tap_pins {tap_inputs names} {
  set pins {}
  foreach name $names {
    if {[dict exists $tap_inputs $name]} {
      lappend pins [dict get $tap_inputs $name]
    }
  }
  return $pins
}

set east [clock_buffer trunk_east $clock_trunk_cell [list $notch_x $spine_y] \
  [tap_pins $tap_inputs {corner spine_east t2_south}]]
set hub [clock_buffer trunk_hub $clock_trunk_cell [list $trunk1_x $spine_y] \
  [concat [tap_pins $tap_inputs {hub t1_middle t1_north t1_head spine_west}] "[$east getName]/A"]]
set foot [clock_buffer trunk_foot $clock_trunk_cell [list $trunk1_x [dbu $clock_foot_height]] \
  [concat [tap_pins $tap_inputs {t1_south t1_foot}] "[$hub getName]/A"]]

# Registers behind clock gates get trees of their own, and rp_clk has one
# tree from its port.
foreach net_name $tap_nets {
  foreach iterm [[[db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
lappend tap_nets [[port_clock_net rp_clk] getName]

clock_tree_synthesis -clk_nets $tap_nets -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
repair_clock_nets

# The trees under the taps are balanced one by one; this evens out the
# taps against each other over the trunk.
repair_clock_tree -max_skew $clock_max_skew -no_timing

# Top clock tree

# clk comes in at T1's south end. A trunk of buffers runs up T1 to the hub
# and on along S1, and ends in taps: one beside each pair of banks, whose
# clock pins it drives, and in each group of registers one for the
# registers and one for their clock gates. The tree builder makes the trees
# under the taps alone, so the trunk stays as drawn; the rules keep every
# net above the last buffer level on M6 and M7.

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

# Taps: name, first place, and the banks whose clock pins they drive. A
# register tap takes the registers nearest its first place and then moves
# to their centre.
set taps [dict create \
  t1_south [list $trunk1_x [expr {$row_y_r0 + $clock_pin_y}] {c0r0 c1r0}] \
  t1_middle [list $trunk1_x [expr {$row_y_r1 + $clock_pin_y}] {c0r1 c1r1}] \
  t1_north [list $trunk1_x [expr {$row_y_r2 + $clock_pin_y}] {c0r2 c1r2}] \
  t2_south [list $trunk2_x [expr {$row_y_r0 + $clock_pin_y}] {c2r0 c3r0}] \
  t1_foot [list $trunk1_x [expr {$spine_y0 / 4}] {}] \
  t1_head [list $trunk1_x [expr {$die_y - ($die_y - $spine_y1) / 4}] {}] \
  hub [list $trunk1_x $spine_y {}] \
  spine_west [list [expr {$trunk1_x0 / 2}] $spine_y {}] \
  spine_middle [list [expr {($trunk1_x1 + $trunk2_x0) / 2}] $spine_y {}] \
  spine_east [list $trunk2_x $spine_y {}]]

# bank instance by slot
set slot_bank {}
foreach {name column row} $bank_slots {
  dict set slot_bank $column$row $name
}

# Each bank's clock pin goes to its tap; each register or clock gate to the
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
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set best ${best}_gates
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

# a register tap at the centre of its registers
proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [split $pin /] inst_name
    set box [[[db_block] findInst $inst_name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# A region's clock gates hang on a tap of their own beside its registers'
# tap, so that the padding below can even out the gated registers too.
set tap_nets {}
set tap_inputs {}
dict for {tap pins} $loads {
  if {[llength $pins] == 0} {
    continue
  }
  set value [dict get $taps [regsub {_gates$} $tap {}]]
  set place [lrange $value 0 1]
  if {[llength [lindex $value 2]] == 0} {
    set place [pins_centre $pins]
  }
  set inst [clock_buffer tap_$tap $clock_tap_cell $place $pins]
  dict set tap_inputs $tap "[$inst getName]/A"
  lappend tap_nets [[[$inst findITerm Y] getNet] getName]
  puts [format "clock: tap %s drives %d pins" $tap [llength [dict get $loads $tap]]]
}

proc tap_pins {tap_inputs names} {
  set pins {}
  foreach name $names {
    foreach tap [list $name ${name}_gates] {
      if {[dict exists $tap_inputs $tap]} {
        lappend pins [dict get $tap_inputs $tap]
      }
    }
  }
  return $pins
}

set east [clock_buffer trunk_east $clock_trunk_cell [list [expr {($trunk1_x1 + $trunk2_x0) / 2}] $spine_y] \
  [tap_pins $tap_inputs {spine_middle spine_east t2_south}]]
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

# The trees under the taps are balanced one by one, not against each other
# over the trunk. A bank's registers see its pin's clock plus the tree
# inside it, which its slow timing view gives as a table over the slew at
# the pin (206 to 239 ps); the padding below reads it at the pin's slew.
proc bank_tree_table {} {
  foreach cell [get_lib_cells */stq_bank] {
    set file [get_property [get_property $cell library] filename]
    if {![string match *_slow.lib $file]} {
      continue
    }
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
    if {[regexp $pattern $text -> index]} {
      return [list [split $index ,] [split $values ,]]
    }
  }
  error "the bank's slow view gives no clock tree delay"
}

proc bank_tree_delay {table slew} {
  lassign $table index values
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {
  }
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# register clock pins (and bank clock pins) below a tap, through the
# buffers and clock gates of its tree
proc tap_sinks {tap {pin Y}} {
  set sinks {}
  set nets [list [[[[db_block] findInst $tap] findITerm $pin] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock] || [get_property [get_pins $pin] is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc tap_latency {tap bank_table {output Y}} {
  set total 0.0
  set sinks [tap_sinks $tap $output]
  foreach pin $sinks {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[[[[db_block] findInst [lindex [split $pin /] 0]] getMaster] isBlock]} {
      set arrival [expr {$arrival + [bank_tree_delay $bank_table [get_property [get_pins $pin] slew_max_rise]]}]
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / max([llength $sinks], 1)}]
}

# taps by name, clock propagated through the trees
set_mode func
set_propagated_clock [all_clocks]
set bank_table [bank_tree_table]
set tap_names {}
foreach net_name $tap_nets {
  set driver [[[db_block] findNet $net_name] getFirstOutput]
  if {$driver ne "NULL" && [string match clk_tap_* [[$driver getInst] getName]]} {
    lappend tap_names [[$driver getInst] getName]
  }
}

# The tree under each clock gate is as deep as the gate's registers are
# many, so the gates of one tap spread their registers' clock by over
# 100 ps. Each gate whose registers come early gets buffers in front of its
# clock pin until their mean latency reaches that of the latest gate; two
# rounds, the second on measured steps.
set gates {}
foreach net_name $tap_nets {
  set driver [[[db_block] findNet $net_name] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend gates [[$driver getInst] getName]
  }
}
set step $clock_pad_step
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latency {}
  foreach gate $gates {
    dict set latency $gate [tap_latency $gate $bank_table GCLK]
  }
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  set added 0
  dict for {gate value} $latency {
    set count [expr {int(($latest - $value) / $step)}]
    for {set index 0} {$index < $count} {incr index} {
      set location [[[db_block] findInst $gate] getLocation]
      insert_buffer -buffer_cell $clock_pad_cell -load_pins [list $gate/CLK] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name clk_gate_pad -net_name clk_gate_pad
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set moved 0.0
  set pads 0
  dict for {gate value} $latency {
    set count [expr {int(($latest - $value) / $step)}]
    if {$count > 0} {
      set moved [expr {$moved + ([tap_latency $gate $bank_table GCLK] - $value)}]
      incr pads $count
    }
  }
  set step [expr {$pads > 0 ? max(5.0, $moved / $pads) : $step}]
  puts [format "clock: %d gates, latest at %.1f ps, %d pad buffers, %.1f ps each" [llength $gates] $latest $added $step]
}

# Each early tap gets buffers in front of it until its registers' clock
# comes as late as the latest tap's; two rounds, the second on measured
# steps.
set step $clock_pad_step
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latency {}
  foreach tap $tap_names {
    dict set latency $tap [tap_latency $tap $bank_table]
  }
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  set added 0
  dict for {tap value} $latency {
    set count [expr {int(($latest - $value) / $step)}]
    puts [format "clock: %s at %.1f ps, %d buffers in front" $tap $value $count]
    for {set index 0} {$index < $count} {incr index} {
      set location [[[db_block] findInst $tap] getLocation]
      insert_buffer -buffer_cell $clock_pad_cell -load_pins [list $tap/A] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name clk_pad -net_name clk_pad
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set moved 0.0
  set pads 0
  dict for {tap value} $latency {
    set after [tap_latency $tap $bank_table]
    set count [expr {int(($latest - $value) / $step)}]
    if {$count > 0} {
      set moved [expr {$moved + ($after - $value)}]
      incr pads $count
    }
  }
  set step [expr {$pads > 0 ? max(5.0, $moved / $pads) : $step}]
  puts [format "clock: %d pad buffers, %.1f ps each" $added $step]
}

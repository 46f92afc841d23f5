# Top clock tree

# clk comes in at T1's south end. From the foot two trunks of buffers run
# side by side up T1 to the hub and on along S1: the bank trunk ends in a
# tap beside each pair of banks, whose clock pins it drives, the register
# trunk in each group of the top's registers in one tap for the registers
# and one for their clock gates. The tree builder makes the trees under
# the taps alone, so the trunks stay as drawn; the rules keep every net
# above the last buffer level on M6 and M7, and the routing stage finds
# those nets from the clock ports through every buffer and clock gate
# (mfg_clock_trunk_nets), the register trunk's and the pads' among them.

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

foreach name {die_x die_y notch_x notch_y trunk1_x0 trunk1_x1 trunk1n_x1 trunk2_x0 trunk2_x1 spine_y0 spine_y1 row_y_r0 row_y_r1 row_y_r2} {
  set $name [floorplan_value $name]
}
# T1's centre in row r0 and north of the spine, where T1 is narrower
set trunk1_x [expr {($trunk1_x0 + $trunk1_x1) / 2}]
set trunk1n_x [expr {($trunk1_x0 + $trunk1n_x1) / 2}]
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
  t1_middle [list $trunk1n_x [expr {$row_y_r1 + $clock_pin_y}] {c0r1 c1r1}] \
  t1_north [list $trunk1n_x [expr {$row_y_r2 + $clock_pin_y}] {c0r2 c1r2}] \
  t2_south [list $trunk2_x [expr {$row_y_r0 + $clock_pin_y}] {c2r0 c3r0}] \
  t1_foot [list $trunk1_x [expr {$spine_y0 / 4}] {}] \
  t1_head [list $trunk1n_x [expr {$die_y - ($die_y - $spine_y1) / 4}] {}] \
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
set tap_instances {}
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
  dict set tap_instances $tap [$inst getName]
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

# The bank trunk carries the bank taps alone: the hub drives T1's south
# tap, a repeater half way up T1 to a repeater at the height of row r1 for
# T1's r1 and r2 taps, and the channel's buffer, which drives a repeater
# at T2's head for T2's tap. Without the half-way repeater the hub drove
# about 330 um of wire: on trial build trialA the slew at the r1
# repeater's input was 124 ps at the fast corner, and the sign-off's
# extraction put banks 6 and 7 16 ps later than the flow's did (flat
# timing, fast corner), which broke the 20 ps offset of the top's
# registers against them (-23.7 ps). With it (trial build trialC) banks 6
# and 7 came 12 ps earlier on the flow's extraction. A second half-way
# repeater on the span along the spine (also trialC) made banks 2 and 3
# 3 ps later and the top's setup from bank 2's outputs 0.7 ps short, so
# that span keeps its single buffer. The top's own taps hang on a register trunk beside it, fed from
# the foot's output: what all of them lack against the banks goes in once,
# as a chain in front of the register trunk's foot, and neither trunk's
# buffers drive the other's long wires.
set register_tap_names {}
dict for {tap pins} $loads {
  if {[llength $pins] > 0 && [llength [lindex [dict get $taps [regsub {_gates$} $tap {}]] 2]] == 0} {
    lappend register_tap_names $tap
  }
}
set east_place [list [expr {($trunk1_x1 + $trunk2_x0) / 2}] $spine_y]
set hub_place [list $trunk1_x $spine_y]
set foot_place [list $trunk1_x [dbu $clock_foot_height]]
proc beside {place} {
  global clock_register_trunk_offset
  set offset [dbu $clock_register_trunk_offset]
  return [list [expr {[lindex $place 0] + $offset}] [expr {[lindex $place 1] + $offset}]]
}

set t2_head [clock_buffer trunk_t2 $clock_trunk_cell [list $trunk2_x $spine_y] [tap_pins $tap_inputs {t2_south}]]
proc halfway {from to} {
  return [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
}
set east [clock_buffer trunk_east $clock_trunk_cell $east_place [list "[$t2_head getName]/A"]]
set r1_place [lrange [dict get $taps t1_middle] 0 1]
set r1 [clock_buffer trunk_r1 $clock_trunk_cell $r1_place [tap_pins $tap_inputs {t1_middle t1_north}]]
set north_half [clock_buffer trunk_north_half $clock_trunk_cell [halfway $hub_place $r1_place] [list "[$r1 getName]/A"]]
set hub [clock_buffer trunk_hub $clock_trunk_cell $hub_place \
  [concat [tap_pins $tap_inputs {t1_south}] "[$north_half getName]/A" "[$east getName]/A"]]
set register_east [clock_buffer trunk_reg_east $clock_trunk_cell [beside $east_place] \
  [tap_pins $tap_inputs {spine_middle spine_east}]]
set register_hub [clock_buffer trunk_reg_hub $clock_trunk_cell [beside $hub_place] \
  [concat [tap_pins $tap_inputs {hub t1_head spine_west}] "[$register_east getName]/A"]]
set register_foot [clock_buffer trunk_reg_foot $clock_trunk_cell [beside $foot_place] \
  [concat [tap_pins $tap_inputs {t1_foot}] "[$register_hub getName]/A"]]
set foot [clock_buffer trunk_foot $clock_trunk_cell $foot_place \
  [list "[$hub getName]/A" "[$register_foot getName]/A"]]
dict for {tap pin} $tap_inputs {
  set tap_inst [[db_block] findInst [lindex [split $pin /] 0]]
  set driver [[[$tap_inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clk_trunk_* [[$driver getInst] getName]]} {
    error "clock tap $tap hangs on no trunk buffer"
  }
}

# Registers behind clock gates get trees of their own, and rp_clk has one
# tree from its port.
set gate_nets {}
foreach net_name $tap_nets {
  foreach iterm [[[db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
lappend tap_nets [[port_clock_net rp_clk] getName]

# Two passes. The first builds every tree but those of the gates taps: the
# trees under the gates, under the register and bank taps, and rp_clk's.
# The second builds the gates taps' trees, which then see the tree behind
# each gate and balance the gates' registers themselves: a gate whose
# registers lie far apart has a deep tree (up to 120 ps behind the gate,
# against 30 ps for a tight group), and the second pass gives it an
# earlier branch. Built in one pass, as before, the gates of a tap spread
# their registers by 16 to 107 ps at the slow corner (trial clock_pads_t1),
# in two passes by 8 to 25 ps (trial clock_pads_t4). The second pass also
# resizes the buffers under the gates (408 of them, to BUFx12f); they get
# back the sizes that the first pass chose for their loads, which leaves
# the skew estimated before routing as it was (trials clock_pads_t3 and
# clock_pads_t4).
set second {}
dict for {tap inst_name} $tap_instances {
  if {[string match *_gates $tap]} {
    set net [[[[db_block] findInst $inst_name] findITerm Y] getNet]
    lappend second [$net getName]
  }
}
set first [concat $gate_nets [lmap net_name $tap_nets {expr {$net_name in $second ? [continue] : $net_name}}]]
clock_tree_synthesis -clk_nets $first -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set sizes {}
foreach inst [[db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
}
clock_tree_synthesis -clk_nets $second -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set restored 0
dict for {name master} $sizes {
  set inst [[db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst swapMaster [find_master $master]
    incr restored
  }
}
puts [format "clock: trees in two passes, %d nets then %d; %d buffers of the first pass given back their sizes" \
  [llength $first] [llength $second] $restored]
repair_clock_nets

# The trees under the taps are balanced one by one, not against each other
# over the trunk. A bank's registers see its pin's clock plus the tree
# inside it, which its timing views give as a table over the slew at the
# pin: at the slow corner its latest register 206 to 239 ps behind the pin,
# at the fast corner its earliest 103 to 118 ps. The padding below reads
# them at the pin's slew.
proc bank_tree_table {tag type} {
  foreach cell [get_lib_cells */stq_bank] {
    set file [get_property [get_property $cell library] filename]
    if {![string match *_$tag.lib $file]} {
      continue
    }
    set in [open $file]
    set text [read $in]
    close $in
    set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"}]
    if {![regexp $pattern $text -> template values]} {
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
    if {[regexp $pattern $text -> index]} {
      return [list [split $index ,] [split $values ,]]
    }
  }
  error "the bank's $tag view gives no $type"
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

# A tap's latency: the mean over its registers of the late arrival at the
# slow corner and of the early arrival at the fast corner, the banks'
# registers counted with their own trees, blended as (slow + w fast) /
# (1 + w) with w = clock_fast_weight. The trunk's long wires are as slow at
# the fast corner as at the slow one while the pads and the trees speed
# up, so taps balanced at the slow corner alone part at the fast one,
# where the hold budgets allow half as much (timing constraints document,
# "Hold budgets"); the blend splits the difference in that proportion.
proc tap_latency {tap bank_table {output Y}} {
  global clock_fast_weight
  set slow 0.0
  set fast 0.0
  set sinks [tap_sinks $tap $output]
  foreach pin $sinks {
    set object [get_pins $pin]
    set late [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    if {[[[[db_block] findInst [lindex [split $pin /] 0]] getMaster] isBlock]} {
      set late [expr {$late + [bank_tree_delay [dict get $bank_table slow] [get_property $object slew_max_rise]]}]
      set early [expr {$early + [bank_tree_delay [dict get $bank_table fast] [get_property $object slew_min_rise]]}]
    }
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
  }
  set count [expr {max([llength $sinks], 1)}]
  dict set ::tap_corners $tap [list [expr {$slow / $count}] [expr {$fast / $count}]]
  return [expr {($slow + $clock_fast_weight * $fast) / $count / (1.0 + $clock_fast_weight)}]
}

# taps by name, clock propagated through the trees
set_mode func
set_propagated_clock [all_clocks]
set bank_table [dict create slow [bank_tree_table slow max_clock_tree_path] fast [bank_tree_table fast min_clock_tree_path]]
set tap_corners {}
set tap_names {}
foreach net_name $tap_nets {
  set driver [[[db_block] findNet $net_name] getFirstOutput]
  if {$driver ne "NULL" && [string match clk_tap_* [[$driver getInst] getName]]} {
    lappend tap_names [[$driver getInst] getName]
  }
}

# clock gates below a tap, through the buffers of its tree
proc tap_gates {tap} {
  set gates {}
  set nets [list [[[[db_block] findInst $tap] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
        continue
      }
      if {[[$inst getMaster] isBlock] || [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $gates
}

# value at a fraction of the sorted list, linearly between ranks
proc quantile {sorted fraction} {
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $sorted] - 1)}]
  set part [expr {$position - $low}]
  return [expr {[lindex $sorted $low] * (1 - $part) + [lindex $sorted $high] * $part}]
}

# The target of a tap's gates: their latest, leaving out gates that stand
# above the upper fence (third quartile plus clock_gate_fence times the
# interquartile range), so that one gate with a deep tree does not move
# every other gate of its tap.
proc gate_target {values} {
  global clock_gate_fence
  set sorted [lsort -real $values]
  set q1 [quantile $sorted 0.25]
  set q3 [quantile $sorted 0.75]
  set fence [expr {$q3 + $clock_gate_fence * ($q3 - $q1)}]
  set target [lindex $sorted 0]
  foreach value $sorted {
    if {$value <= $fence} {
      set target $value
    }
  }
  return $target
}

proc pad_pin {pin count name} {
  global clock_pad_cell
  lassign [split $pin /] inst_name
  set location [[[db_block] findInst $inst_name] getLocation]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_pad_cell -load_pins [list $pin] \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -buffer_name $name -net_name $name
  }
}

# What the second pass leaves between the gates of a tap is padded here:
# each gate whose registers come a step or more before the target of its
# own tap gets buffers in front of its clock pin. What lies between the
# taps is the taps' padding below, once for a tap instead of once for each
# of its gates. Two rounds, the second on measured steps.
set gate_taps {}
foreach tap $tap_names {
  set gates [tap_gates $tap]
  if {[llength $gates] > 0} {
    dict set gate_taps $tap $gates
  }
}
proc gate_spread {gate_taps latency label} {
  dict for {tap gates} $gate_taps {
    set values [lsort -real [lmap gate $gates {dict get $latency $gate}]]
    set target [gate_target $values]
    set above 0
    foreach value $values {
      if {$value > $target} {
        incr above
      }
    }
    puts [format "clock: %s %s: %d gates, %.1f to %.1f ps (median %.1f, spread %.1f), target %.1f, %d above it" \
      $label $tap [llength $values] [lindex $values 0] [lindex $values end] [quantile $values 0.5] \
      [expr {[lindex $values end] - [lindex $values 0]}] $target $above]
  }
}
proc gate_latencies {gate_taps bank_table} {
  set latency {}
  dict for {tap gates} $gate_taps {
    foreach gate $gates {
      dict set latency $gate [tap_latency $gate $bank_table GCLK]
    }
  }
  return $latency
}
set step $clock_pad_step
set gate_pads 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latency [gate_latencies $gate_taps $bank_table]
  if {$round == 0} {
    gate_spread $gate_taps $latency before
  }
  set counts {}
  dict for {tap gates} $gate_taps {
    set target [gate_target [lmap gate $gates {dict get $latency $gate}]]
    foreach gate $gates {
      dict set counts $gate [expr {max(0, int(($target - [dict get $latency $gate]) / $step))}]
    }
  }
  set added [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {$added == 0} {
    break
  }
  dict for {gate count} $counts {
    pad_pin $gate/CLK $count clk_gate_pad
  }
  incr gate_pads $added
  estimate_parasitics -placement
  set moved 0.0
  dict for {gate count} $counts {
    if {$count > 0} {
      set moved [expr {$moved + ([tap_latency $gate $bank_table GCLK] - [dict get $latency $gate])}]
    }
  }
  set step [expr {max(5.0, $moved / $added)}]
  puts [format "clock: %d gates, %d pad buffers in front of them, %.1f ps each" [dict size $counts] $added $step]
}
estimate_parasitics -placement
gate_spread $gate_taps [gate_latencies $gate_taps $bank_table] after

# Then the taps: every tap's registers, gated ones and the banks' counted
# with their own trees, are brought to the latest tap's latency. The part
# that all of the top's own taps lack goes in once, as a chain in front of
# the register trunk's foot; each tap gets the nearest whole number of
# buffers in front for the rest. Two rounds, the second on measured steps.
set register_taps [lmap tap $register_tap_names {dict get $tap_instances $tap}]
set root_pin "[$register_foot getName]/A"
set step $clock_pad_step
set root_pads 0
set tap_pads 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latency {}
  foreach tap $tap_names {
    dict set latency $tap [tap_latency $tap $bank_table]
  }
  set aim [tcl::mathfunc::max {*}[dict values $latency]]
  set deficit {}
  dict for {tap value} $latency {
    dict set deficit $tap [expr {$aim - $value}]
  }
  set root 0
  if {[llength $register_taps] > 0} {
    set common [tcl::mathfunc::min {*}[lmap tap $register_taps {dict get $deficit $tap}]]
    set root [expr {max(0, int($common / $step))}]
  }
  set counts {}
  dict for {tap value} $latency {
    set shared [expr {$tap in $register_taps ? $root : 0}]
    dict set counts $tap [expr {max(0, int(round(([dict get $deficit $tap] - $shared * $step) / $step)))}]
    lassign [dict get $tap_corners $tap] slow fast
    puts [format "clock: %s at %.1f ps (%.1f slow, %.1f fast), %d buffers in front, %d at the register trunk's foot" \
      $tap $value $slow $fast [dict get $counts $tap] $shared]
  }
  set added [expr {$root + [tcl::mathop::+ 0 {*}[dict values $counts]]}]
  if {$added == 0} {
    break
  }
  pad_pin $root_pin $root clk_pad_root
  dict for {tap count} $counts {
    pad_pin $tap/A $count clk_pad
  }
  incr root_pads $root
  incr tap_pads [expr {$added - $root}]
  estimate_parasitics -placement
  set moved 0.0
  set pads 0
  dict for {tap value} $latency {
    set count [expr {[dict get $counts $tap] + ($tap in $register_taps ? $root : 0)}]
    if {$count > 0} {
      set moved [expr {$moved + ([tap_latency $tap $bank_table] - $value)}]
      incr pads $count
    }
  }
  set step [expr {$pads > 0 ? max(5.0, $moved / $pads) : $step}]
  puts [format "clock: %d pad buffers at the register trunk's foot, %d in front of taps, %.1f ps each" \
    $root [expr {$added - $root}] $step]
}
estimate_parasitics -placement
foreach tap $tap_names {
  set value [tap_latency $tap $bank_table]
  lassign [dict get $tap_corners $tap] slow fast
  puts [format "clock: %s at %.1f ps (%.1f slow, %.1f fast) after padding" $tap $value $slow $fast]
}
puts [format "clock: %d latency pads: %d in front of clock gates, %d at the register trunk's foot, %d in front of taps" \
  [expr {$gate_pads + $root_pads + $tap_pads}] $gate_pads $root_pads $tap_pads]

# Offsets of the banks' clocks against the top's registers on extracted
# wires, and pad buffers in front of a bank tap where they bring its banks
# nearer the top's registers.
#
# The clock stage balances the taps on the placement's estimates. On the
# third release 1.2 candidate (09ea849) the routed and extracted trunks
# came out later than estimated wherever a tap hangs on long trunk wires,
# while the tap beside the hub (t1_south, banks 0 and 1), which reaches its
# latency through a chain of pad buffers, stayed where it was planned. At
# the slow corner the clock pin of banks 0 and 1 read 306.7 ps at the clock
# stage and 302.8 ps in the sign-off, those of banks 6 and 7 296.9 and
# 321.8 ps, and the top's register taps 6 to 42 ps later than estimated.
# Flat timing then put the top's registers 21.0 and 21.5 ps after banks 0
# and 1 at FF, against a bound of 20 ps (and 36.0 and 36.6 ps at SS,
# against 40).
#
# Each corner's latency of a pin is the middle of its early and late
# arrival, as flat timing takes it; a bank's registers add the middle of
# the earliest and latest clock tree paths that its timing view gives for
# the slew at its pin. The offset of a bank tap is the mean of the top's
# registers on clk less the mean of its banks. A pad's delay is the mean
# step between the pad buffers of the chains that the clock stage built, on
# the same wires. A tap gets the number of pads (0 up to
# clock_offset_max_pads) that leaves the smallest largest ratio of offset to
# bound over the corners, going up one pad at a time only while a pad
# lowers that ratio by at least clock_offset_gain: the flow's extraction
# and the sign-off's differ by up to 8 ps at the slow corner and 6 ps at
# the fast one on these trunks (09ea849: banks 2 and 3 +39.4 against
# +31.7 ps at SS, banks 0 and 1 +15.2 against +21.0 ps at FF), about a
# quarter of a bound, so a smaller gain is not taken as one.

# the middle of the early and late arrival of clk's rising edge at a pin,
# in one scene; a register on the falling edge counts from that edge
proc offset_pin_latency {scene pin {edge rise}} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {$edge eq "rise"} {
    set pattern {\(clk \^\) r ([-0-9.]+):([-0-9.]+)}
    set shift 0.0
  } else {
    set pattern {\(clk v\) r [-0-9.]+:[-0-9.]+ f ([-0-9.]+):([-0-9.]+)}
    set shift [expr {[get_property [get_clocks clk] period] / 2.0}]
    if {![regexp $pattern $text -> early late]} {
      set pattern {\(clk v\) r ([-0-9.]+):([-0-9.]+)}
    }
  }
  if {![regexp $pattern $text -> early late]} {
    error "clock offsets: no arrival of clk at $pin in scene $scene: $text"
  }
  return [expr {($early + $late) / 2.0 - $shift}]
}

# a table of the bank's timing view of one corner: {index values}
proc offset_view_table {tag type} {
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
  error "clock offsets: the bank's $tag view gives no $type"
}

proc offset_table_value {table slew} {
  lassign $table index values
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {
  }
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc offset_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# bank taps: tap name -> bank instances on its output net
proc offset_bank_taps {} {
  set taps {}
  foreach inst [[db_block] getInsts] {
    if {![string match clk_tap_* [$inst getName]]} {
      continue
    }
    set banks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend banks [[$iterm getInst] getName]
      }
    }
    if {[llength $banks] > 0} {
      dict set taps [$inst getName] $banks
    }
  }
  if {[dict size $taps] == 0} {
    error "clock offsets: no clock tap drives a bank"
  }
  return $taps
}

# per scene: the mean latency of the top's registers on clk
proc offset_top_means {scenes} {
  set pins {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option [get_clocks clk] -clock_pins] {
      set inst [[db_block] findInst [get_full_name [get_property $pin instance]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        continue
      }
      lappend pins [list [get_full_name $pin] $edge]
    }
  }
  if {[llength $pins] == 0} {
    error "clock offsets: no register of the top's on clk"
  }
  set means {}
  foreach scene $scenes {
    dict set means $scene [offset_mean [lmap entry $pins {offset_pin_latency $scene {*}$entry}]]
  }
  return [list [llength $pins] $means]
}

# per scene: the mean latency of a list of banks' registers
proc offset_bank_mean {scene tag banks} {
  set low [offset_view_table $tag min_clock_tree_path]
  set high [offset_view_table $tag max_clock_tree_path]
  set values {}
  foreach bank $banks {
    set pin [get_pins $bank/clk]
    set slew [get_property $pin slew_max_rise]
    set tree [expr {([offset_table_value $low $slew] + [offset_table_value $high $slew]) / 2.0}]
    lappend values [expr {[offset_pin_latency $scene $bank/clk] + $tree}]
  }
  return [offset_mean $values]
}

# per scene: the mean delay of a pad buffer, from the steps between the pad
# chains' buffers
proc offset_pad_delays {scenes} {
  set pairs {}
  foreach inst [[db_block] getInsts] {
    if {![string match clk_pad* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clk_pad* [[$iterm getInst] getName]]} {
        lappend pairs [list [$inst getName]/A [[$iterm getInst] getName]/A]
      }
    }
  }
  if {[llength $pairs] == 0} {
    error "clock offsets: no chain of pad buffers to measure"
  }
  set delays {}
  foreach scene $scenes {
    dict set delays $scene [offset_mean [lmap pair $pairs {
      expr {[offset_pin_latency $scene [lindex $pair 1]] - [offset_pin_latency $scene [lindex $pair 0]]}
    }]]
  }
  return [list [llength $pairs] $delays]
}

# offsets of every bank tap, per scene: tap -> {scene offset ...}
proc offset_table {corners} {
  set scenes [dict keys $corners]
  lassign [offset_top_means $scenes] count top
  set offsets {}
  dict for {tap banks} [offset_bank_taps] {
    foreach scene $scenes {
      set bank [offset_bank_mean $scene [dict get $corners $scene tag] $banks]
      dict set offsets $tap $scene [expr {[dict get $top $scene] - $bank}]
    }
  }
  return [list $count $top $offsets]
}

proc offset_report {label corners count top offsets} {
  foreach scene [dict keys $corners] {
    puts [format "clock offsets %s: %d registers of the top's, mean %.1f ps at %s" $label $count [dict get $top $scene] $scene]
  }
  dict for {tap values} $offsets {
    set line [format "clock offsets %s: %s (%s)" $label $tap [join [dict get [offset_bank_taps] $tap] ", "]]
    dict for {scene value} $values {
      append line [format ", %+.1f ps at %s (bound %s)" $value $scene [dict get $corners $scene bound]]
    }
    puts $line
  }
}

# pads for each bank tap: tap -> count
proc offset_ratio {corners values delays count} {
  set ratio 0.0
  dict for {scene value} $values {
    set left [expr {abs($value - $count * [dict get $delays $scene]) / double([dict get $corners $scene bound])}]
    set ratio [expr {max($ratio, $left)}]
  }
  return $ratio
}

proc offset_pads {corners offsets delays max_pads gain} {
  set counts {}
  dict for {tap values} $offsets {
    set count 0
    while {$count < $max_pads && [offset_ratio $corners $values $delays [expr {$count + 1}]] \
        <= [offset_ratio $corners $values $delays $count] - $gain} {
      incr count
    }
    dict set counts $tap $count
    puts [format "clock offsets: %s, largest share of a bound %.2f with no pad, %.2f with %d" $tap \
      [offset_ratio $corners $values $delays 0] [offset_ratio $corners $values $delays $count] $count]
  }
  return $counts
}

# Puts the pads in front of the taps; returns the nets whose pins changed.
proc offset_insert {counts cell} {
  set nets {}
  dict for {tap count} $counts {
    if {$count == 0} {
      continue
    }
    set inst [[db_block] findInst $tap]
    lappend nets [[[$inst findITerm A] getNet] getName]
    set location [$inst getLocation]
    for {set index 0} {$index < $count} {incr index} {
      set pad [insert_buffer -buffer_cell $cell -load_pins [list $tap/A] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name clk_pad_offset -net_name clk_pad_offset]
      foreach pin {A Y} {
        set net [[$pad findITerm $pin] getNet]
        $net setSigType CLOCK
        lappend nets [$net getName]
      }
    }
    puts "clock offsets: $count pad buffers in front of $tap"
  }
  return [lsort -unique $nets]
}

# The register taps on extracted wires. The clock stage pads every tap to
# the latest one on the placement's estimates; routing then moves the
# register taps as well as the bank taps. On release 1.2 (b4c4576) the
# register trunk along the spine came out later than estimated, so that
# at the slow corner the top's registers sat 18 to 33 ps after the banks
# (-8 to +12 ps at the fast corner), the taps spine_middle, spine_east,
# hub_gates, spine_middle_gates and spine_east_gates 30 to 47 ps after the
# banks' mean, and flat timing's skew rose from 52.9 to 76.7 ps. The pads
# in front of the bank taps can only make the banks later, which the fast
# corner's bound of 20 ps does not allow, so a register tap that came out
# late gives back pads of its own chain instead, by the same rule as the
# bank taps' pads: its offset here is the mean of its registers less the
# mean of all banks, and a removed pad lowers it by a pad's delay.

# the tap instance whose tree a clock pin of the top hangs on, through
# buffers, inverters and clock gates
proc offset_tap_of {iterm cache_name} {
  upvar #0 $cache_name cache
  set chain {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[info exists cache($name)]} {
      set tap $cache($name)
      break
    }
    lappend chain $name
    if {[string match clk_tap_* $name]} {
      set tap $name
      break
    }
    set next ""
    foreach other [$driver getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq "NULL"} {
        continue
      }
      if {[[$other getMTerm] getSigType] eq "CLOCK" || [string match {*CLK} [[$other getMTerm] getName]]} {
        set next $other
        break
      }
      if {$next eq ""} {
        set next $other
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  if {![info exists tap]} {
    return ""
  }
  foreach name $chain {
    set cache($name) $tap
  }
  return $tap
}

# pads in front of a tap that can go: the chain of clk_pad* buffers right
# before its input, each driving the next alone
proc offset_removable_pads {tap} {
  set count 0
  set iterm [[[db_block] findInst $tap] findITerm A]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad* [$driver getName]]} {
      break
    }
    incr count
    set iterm [$driver findITerm A]
  }
  return $count
}

# per register tap: {scene offset ...} against the mean of all banks, and
# the number of the top's registers on it; returns {taps top_count}
proc offset_register_table {corners} {
  set scenes [dict keys $corners]
  set bank_taps [offset_bank_taps]
  set banks [concat {*}[dict values $bank_taps]]
  array unset ::offset_tap_cache
  set pins {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option [get_clocks clk] -clock_pins] {
      set name [get_full_name $pin]
      set inst [[db_block] findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [[db_block] findITerm $name]
      if {$iterm eq "NULL"} {
        continue
      }
      set tap [offset_tap_of $iterm ::offset_tap_cache]
      if {$tap eq "" || [dict exists $bank_taps $tap]} {
        continue
      }
      dict lappend pins $tap [list $name $edge]
    }
  }
  set table {}
  dict for {tap entries} $pins {
    dict set table $tap count [llength $entries]
    foreach scene $scenes {
      set tag [dict get $corners $scene tag]
      set mean [offset_mean [lmap entry $entries {offset_pin_latency $scene {*}$entry}]]
      dict set table $tap offsets $scene [expr {$mean - [offset_bank_mean $scene $tag $banks]}]
    }
  }
  return $table
}

# pads to take out in front of each register tap: tap -> count
proc offset_register_pads {corners table delays max_pads gain} {
  set counts {}
  dict for {tap entry} $table {
    set values [dict get $entry offsets]
    set limit [expr {min($max_pads, [offset_removable_pads $tap])}]
    set count 0
    while {$count < $limit && [offset_ratio $corners $values $delays [expr {$count + 1}]] \
        <= [offset_ratio $corners $values $delays $count] - $gain} {
      incr count
    }
    dict set counts $tap $count
    set line [format "clock offsets: register tap %s, %d registers" $tap [dict get $entry count]]
    dict for {scene value} $values {
      append line [format ", %+.1f ps at %s" $value $scene]
    }
    puts [format "%s against the banks' mean; largest share of a bound %.2f, %.2f with %d of %d pads out" $line \
      [offset_ratio $corners $values $delays 0] [offset_ratio $corners $values $delays $count] $count $limit]
  }
  return $counts
}

# the change of the top's mean latency, per scene, when the pads go
proc offset_register_shift {table counts delays count} {
  set shift {}
  dict for {scene delay} $delays {
    set moved 0.0
    dict for {tap pads} $counts {
      set moved [expr {$moved + $pads * [dict get $table $tap count] * $delay}]
    }
    dict set shift $scene [expr {-$moved / double($count)}]
  }
  return $shift
}

# Takes the pads out; returns the nets whose pins changed.
proc offset_remove {counts} {
  set nets {}
  dict for {tap count} $counts {
    set load [[[db_block] findInst $tap] findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      set out [$load getNet]
      set pad ""
      foreach other [$out getITerms] {
        if {[$other isOutputSignal]} {
          set pad [$other getInst]
        }
      }
      set in [[$pad findITerm A] getNet]
      $load disconnect
      odb::dbInst_destroy $pad
      if {[$out getWire] ne "NULL"} {
        odb::dbWire_destroy [$out getWire]
      }
      odb::dbNet_destroy $out
      $load connect $in
    }
    if {$count > 0} {
      lappend nets [[$load getNet] getName]
      puts "clock offsets: $count pad buffers taken out in front of $tap"
    }
  }
  return [lsort -unique $nets]
}

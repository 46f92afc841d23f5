# Scan: flops swapped for their scan twins after the floorplan, chains stitched by place

# scan twin of a flop master (DFFHQNx2 -> SDFHx2), or "" for other cells
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    return ""
  }
  set twin [find_master SDF${edge}x${size}_$suffix]
  if {$twin eq "NULL" || $twin eq ""} {
    error "[$master getName] has no scan twin"
  }
  return $twin
}

proc port_net {name} {
  set bterm [[db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] $name]
    $bterm connect $net
  }
  return $net
}

# net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Every flop becomes its scan twin, under the same name, with SE on scan_en;
# SI waits for the stitch. The twin has more pins than the flop, so the
# instance is made anew rather than given another master.
proc scan_swap_flops {} {
  set enable [port_net scan_en]
  set count 0
  foreach inst [[db_block] getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [db_block] $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# The clock gates' test enables were tied low in synthesis. Tied to scan_en,
# every gate passes the clock in shift.
proc scan_tie_gate_enables {} {
  set enable [port_net scan_en]
  set count 0
  set ties {}
  foreach inst [[db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend ties $old
    }
    $iterm connect $enable
    incr count
  }
  foreach net [lsort -unique $ties] {
    remove_dead_tie $net
  }
  puts "scan: $count clock gates on scan_en"
}

# a net that only a tie cell or a buffer of one drives, and that drives nothing, goes with its driver
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_tie $input
  }
}

# clock port that a flop's clock pin comes from, through buffers and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  error "no clock port found for [$inst getName]"
}

# The two stages of a synchroniser (stq_sync: stage1, stage2) stand next to
# each other in a chain, the second behind the first.
proc keep_sync_stages {order} {
  set names [lmap item $order {lindex $item 2}]
  foreach item $order {
    set name [lindex $item 2]
    if {![string match *.stage1* $name]} {
      continue
    }
    set partner [string map {.stage1 .stage2} $name]
    set from [lsearch -exact $names $partner]
    if {$from < 0} {
      continue
    }
    set moved [lindex $order $from]
    set order [lreplace $order $from $from]
    set names [lreplace $names $from $from]
    set to [expr {[lsearch -exact $names $name] + 1}]
    set order [linsert $order $to $moved]
    set names [linsert $names $to $partner]
  }
  return $order
}

# Chains by location: the scan flops of each clock are ordered in a
# serpentine over columns of the core, west to east, and the order is cut
# into balanced chains. Chains are numbered from first_chain; clocks names
# the clock port of each chain, or is empty for one clock. No chain ends on
# a synchroniser's first stage. The tie that held each scan_out low goes.
proc scan_stitch {chains column_width {first_chain 0} {clocks {}}} {
  set core [[db_block] getCoreArea]
  set width [dbu $column_width]
  if {[llength $clocks] == 0} {
    set clocks [lrepeat $chains ""]
  }
  if {[llength $clocks] != $chains} {
    error "[llength $clocks] chain clocks for $chains chains"
  }
  set domains [dict create]
  foreach clock [lsort -unique $clocks] {
    dict set domains $clock {}
  }
  foreach inst [[db_block] getInsts] {
    # spare flops (spare_*) stay out of every chain
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock ""
    if {![dict exists $domains ""]} {
      set clock [clock_source $inst]
      if {![dict exists $domains $clock]} {
        error "scan flop [$inst getName] is clocked by $clock, which no chain takes"
      }
    }
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $width}]
    set key [expr {$column % 2 ? -$y : $y}]
    dict lappend domains $clock [list $column $key [$inst getName] $inst]
  }
  dict for {clock flops} $domains {
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set flops [keep_sync_stages $flops]
    set members [lsearch -all -exact $clocks $clock]
    set count [llength $members]
    set total [llength $flops]
    set first 0
    set rank 0
    foreach chain_index $members {
      incr rank
      set last [expr {$rank * $total / $count - 1}]
      while {$last < $total - 1 && [string match *.stage1* [lindex $flops $last 2]]} {
        incr last
      }
      set chain [expr {$first_chain + $chain_index}]
      set net [port_net scan_in\[$chain\]]
      for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index 3]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
      }
      set bterm [[db_block] findBTerm scan_out\[$chain\]]
      set old [$bterm getNet]
      $bterm connect $net
      if {$old ne "NULL"} {
        remove_dead_tie $old
      }
      puts "scan: chain $chain has [expr {$last - $first + 1}] flops[expr {$clock eq {} ? {} : " on $clock"}]"
      set first [expr {$last + 1}]
    }
  }
}

# ---------------------------------------------------------------------------
# Re-stitch behind the clock tree
#
# The stitch above runs before the tree exists, so neighbours of a chain
# often hang on different leaf clock nets, and each such link needs hold
# buffers in shift. Once the tree is built, scan_restitch orders every chain
# anew along the tree: the flops of one leaf clock net (the net on their CLK
# pin) stand together, ordered by place, and the leaf groups follow the tree
# depth first, so that the chain leaves the subtree of a buffer, a clock gate
# or a tap only once it has visited all of its flops there: it crosses from
# one tap to another at most once for each tap it visits. The taps (cells
# named clk_tap_*, where a level has them) follow one another on the
# shortest route from the scan_in side to the scan_out side. Members, ports
# and clock of each chain stay.

# cells that a scan link may pass through: buffers and inverters
proc scan_link_cell {inst} {
  return [regexp {^(BUF|HB|INV)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]]
}

# Where the scan data on a net goes: a list of stops, each {flop INST},
# {out NAME} or {block INST}, and the link cells passed on the way.
proc scan_net_stops {net} {
  set stops {}
  set cells {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list out [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend stops [list block $inst]
        }
      } elseif {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend stops [list flop $inst]
      } elseif {$pin eq "A" && [scan_link_cell $inst]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $stops $cells]
}

# A chain as it stands: a dict with flops (in order), first_net (the net on
# the first flop's SI), out_pin (the iterm that feeds the scan_out port, or
# the port itself) and cells (link cells passed). Empty where the chain
# passes through a hardened block.
proc scan_chain_trace {chain} {
  set bterm [[db_block] findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no scan_in\[$chain\] or no net on it"
  }
  set out_name scan_out\[$chain\]
  set net [$bterm getNet]
  set flops {}
  set cells {}
  set seen {}
  set from scan_in\[$chain\]
  while 1 {
    lassign [scan_net_stops $net] stops passed
    lappend cells {*}$passed
    if {[llength $stops] != 1} {
      error "chain $chain: $from reaches [llength $stops] scan stops"
    }
    lassign [lindex $stops 0] kind where
    if {$kind eq "block"} {
      return {}
    }
    if {$kind eq "out"} {
      if {$where ne $out_name} {
        error "chain $chain ends at $where"
      }
      break
    }
    if {[dict exists $seen $where]} {
      error "chain $chain: [$where getName] is on it twice"
    }
    dict set seen $where 1
    lappend flops $where
    set net [[$where findITerm QN] getNet]
    set from [$where getName]
    if {$net eq "NULL"} {
      error "chain $chain: $from drives nothing"
    }
  }
  if {[llength $flops] == 0} {
    error "chain $chain holds no flop"
  }
  set out_bterm [[db_block] findBTerm $out_name]
  set out_pin $out_bterm
  set driver [[$out_bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [scan_link_cell [$driver getInst]]} {
    set out_pin [[$driver getInst] findITerm A]
  }
  return [dict create flops $flops first_net [[[lindex $flops 0] findITerm SI] getNet] out_pin $out_pin \
    cells [lsort -unique $cells]]
}

# The clock tree above a flop, root first: the clock port, then every cell
# between it and the flop (buffers, inverters, clock gates), and last the
# net on the flop's CLK pin.
proc scan_clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set path [list [$net getName]]
  for {set depth 0} {$depth < 256} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [linsert $path 0 [[lindex $bterms 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  error "no clock port above [$inst getName]"
}

# first cell of a clock path whose name matches the tap pattern, or ""
proc scan_path_tap {path pattern} {
  foreach node $path {
    if {[string match $pattern $node]} {
      return $node
    }
  }
  return ""
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_inst_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_units_centre {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 2 0]}]
    set y [expr {$y + [lindex $unit 2 1]}]
  }
  set count [expr {max([llength $units], 1)}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Shortest route from start through every point once to end (Held-Karp
# over up to 12 points, nearest next beyond); returns the points' indices
# in order.
proc scan_route {points start end} {
  set count [llength $points]
  if {$count <= 1} {
    return [expr {$count ? {0} : {}}]
  }
  if {$count > 12} {
    set left [lsearch -all $points *]
    set order {}
    set place $start
    while {[llength $left] > 0} {
      set best [lindex $left 0]
      foreach index $left {
        if {[scan_distance $place [lindex $points $index]] < [scan_distance $place [lindex $points $best]]} {
          set best $index
        }
      }
      lappend order $best
      set left [lsearch -all -inline -not -exact $left $best]
      set place [lindex $points $best]
    }
    return $order
  }
  # cost(mask, last) of a route from start through the points of mask ending at last
  set cost [dict create]
  set from [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict set cost [expr {1 << $index}],$index [scan_distance $start [lindex $points $index]]
  }
  set full [expr {(1 << $count) - 1}]
  for {set mask 1} {$mask <= $full} {incr mask} {
    for {set last 0} {$last < $count} {incr last} {
      if {![dict exists $cost $mask,$last]} {
        continue
      }
      set base [dict get $cost $mask,$last]
      for {set next 0} {$next < $count} {incr next} {
        if {$mask & (1 << $next)} {
          continue
        }
        set key [expr {$mask | (1 << $next)}],$next
        set value [expr {$base + [scan_distance [lindex $points $last] [lindex $points $next]]}]
        if {![dict exists $cost $key] || $value < [dict get $cost $key]} {
          dict set cost $key $value
          dict set from $key $last
        }
      }
    }
  }
  set best ""
  for {set last 0} {$last < $count} {incr last} {
    set value [expr {[dict get $cost $full,$last] + [scan_distance [lindex $points $last] $end]}]
    if {$best eq "" || $value < $best_value} {
      set best $last
      set best_value $value
    }
  }
  set order [list $best]
  set mask $full
  while {[dict exists $from $mask,$best]} {
    set previous [dict get $from $mask,$best]
    set mask [expr {$mask & ~(1 << $best)}]
    set best $previous
    set order [linsert $order 0 $best]
  }
  return $order
}

# Units in tree order below the node at position depth of their paths,
# from point place. Each unit is {flops path entry exit}: the flops, their
# clock path, and the places where the unit starts and ends. Units whose
# path ends here form one leaf group, ordered nearest first. The others go
# by their next node, subtree by subtree: at the root (the taps, or the
# clock port where no tap is above) on the shortest route between their
# centres from place to end, below it each next subtree the one with the
# unit nearest to where the chain stands. Returns the order and the point
# where it ends.
#
# Timing does not steer the order. The hold check of a link between two
# leaf nets loses the clock's derate on the part of the tree that the two
# flops do not share (5% early against 5% late), not a difference of mean
# arrivals; an order by clock arrival below the taps, tried on the top's
# clock stage, left more hold buffers on its scan links than this one.
proc scan_tree_order {units depth place end} {
  set groups [dict create]
  foreach unit $units {
    set path [lindex $unit 1]
    set key [expr {$depth < [llength $path] ? [lindex $path $depth] : ""}]
    dict lappend groups $key $unit
  }
  set order {}
  # the leaf group here: nearest neighbour from where the chain stands
  if {[dict exists $groups ""]} {
    set members [dict get $groups ""]
    dict unset groups ""
    while {[llength $members] > 0} {
      set pick 0
      set pick_distance ""
      set index 0
      foreach unit $members {
        set distance [scan_distance $place [lindex $unit 2]]
        if {$pick_distance eq "" || $distance < $pick_distance} {
          set pick $index
          set pick_distance $distance
        }
        incr index
      }
      set unit [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $unit
      set place [lindex $unit 3]
    }
  }
  # then the subtrees: at the root on the shortest route, below it the
  # nearest next
  set sequence {}
  if {$depth == 0} {
    set keys [dict keys $groups]
    set points [lmap key $keys {scan_units_centre [dict get $groups $key]}]
    set sequence [lmap index [scan_route $points $place $end] {lindex $keys $index}]
  }
  while {[dict size $groups] > 0} {
    if {[llength $sequence] > 0} {
      set best [lindex $sequence 0]
      set sequence [lrange $sequence 1 end]
    } else {
      set best ""
      set best_distance ""
      dict for {key members} $groups {
        foreach unit $members {
          set distance [scan_distance $place [lindex $unit 2]]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $key
            set best_distance $distance
          }
        }
      }
    }
    lassign [scan_tree_order [dict get $groups $best] [expr {$depth + 1}] $place $end] sub place
    dict unset groups $best
    lappend order {*}$sub
  }
  return [list $order $place]
}

# A long link (a crossing between taps, or to the scan_out side) adds its
# wire to the functional net on the QN pin that launches it, and so delays
# that flop's functional paths: one such link of 129 um put 69 ps on a
# broadcast at the top. Each leaf group whose outgoing link is longer than
# long um therefore ends on its flop with the most setup slack at QN (a
# synchroniser's stages are not moved), the rest of the group nearest first
# from where the chain enters it. Returns the order and the count of groups
# whose last flop changed.
proc scan_slack_exits {order start end long} {
  estimate_parasitics -placement
  # runs of units on one leaf net
  set runs {}
  set run {}
  foreach unit $order {
    if {[llength $run] > 0 && [lindex $run end 1 end] ne [lindex $unit 1 end]} {
      lappend runs $run
      set run {}
    }
    lappend run $unit
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  set result {}
  set changed 0
  set place $start
  set limit [dbu $long]
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set run [lindex $runs $index]
    set next [expr {$index + 1 < [llength $runs] ? [lindex $runs [expr {$index + 1}] 0 2] : $end}]
    if {[llength $run] > 1 && [scan_distance [lindex $run end 3] $next] > $limit} {
      set best ""
      set best_slack ""
      foreach unit $run {
        if {[llength [lindex $unit 0]] != 1} {
          continue
        }
        set slack [get_property [get_pins "[[lindex $unit 0 0] getName]/QN"] slack_max]
        if {![string is double -strict $slack]} {
          set slack 1e30
        }
        if {$best_slack eq "" || $slack > $best_slack} {
          set best $unit
          set best_slack $slack
        }
      }
      if {$best ne "" && $best ne [lindex $run end]} {
        set rest [lsearch -all -inline -not -exact $run $best]
        set run {}
        set point $place
        while {[llength $rest] > 0} {
          set pick 0
          for {set at 1} {$at < [llength $rest]} {incr at} {
            if {[scan_distance $point [lindex $rest $at 2]] < [scan_distance $point [lindex $rest $pick 2]]} {
              set pick $at
            }
          }
          lappend run [lindex $rest $pick]
          set point [lindex $rest $pick 3]
          set rest [lreplace $rest $pick $pick]
        }
        lappend run $best
        incr changed
      }
    }
    lappend result {*}$run
    set place [lindex $run end 3]
  }
  return [list $result $changed]
}

# The clock path below the flop's tap, or the whole path where no tap is
# above it: subtrees below a tap go together, the taps in any order.
proc scan_tap_path {path pattern} {
  set index 0
  foreach node $path {
    if {[string match $pattern $node]} {
      return [lrange $path $index end]
    }
    incr index
  }
  return $path
}

# Figures of an order of flops: leaf groups, links between leaf groups,
# taps visited, links between taps, the summed and longest link in um, and
# whether the order visits each tap in one run.
proc scan_order_figures {flops paths tap_pattern} {
  set leaves {}
  set taps {}
  set tap_runs {}
  set leaf_crossings 0
  set tap_crossings 0
  set length 0
  set longest 0
  set previous ""
  foreach inst $flops {
    set path [dict get $paths $inst]
    set leaf [lindex $path end]
    set tap [scan_path_tap $path $tap_pattern]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
    if {$tap ne "" && $tap ni $taps} {
      lappend taps $tap
    }
    if {[llength $tap_runs] == 0 || [lindex $tap_runs end] ne $tap} {
      lappend tap_runs $tap
    }
    if {$previous ne ""} {
      set previous_path [dict get $paths $previous]
      if {[lindex $previous_path end] ne $leaf} {
        incr leaf_crossings
      }
      if {[scan_path_tap $previous_path $tap_pattern] ne $tap} {
        incr tap_crossings
      }
      set link [scan_distance [scan_inst_place $previous] [scan_inst_place $inst]]
      incr length $link
      set longest [expr {max($longest, $link)}]
    }
    set previous $inst
  }
  return [dict create flops [llength $flops] leaf_groups [llength $leaves] leaf_crossings $leaf_crossings \
    taps [llength $taps] tap_crossings $tap_crossings length_um [format %.1f [microns $length]] \
    longest_um [format %.1f [microns $longest]] \
    tap_visits_whole [expr {[llength $tap_runs] == [llength [lsort -unique $tap_runs]]}]]
}

# Synchroniser rule of keep_sync_stages on an order of flops: every stage2
# right behind its stage1 where both are on the chain, and no chain ending
# on a stage1.
proc scan_sync_rule {flops} {
  set names [lmap inst $flops {$inst getName}]
  set index 0
  foreach name $names {
    if {[string match *.stage1* $name]} {
      set partner [string map {.stage1 .stage2} $name]
      set at [lsearch -exact $names $partner]
      if {$at >= 0 && $at != $index + 1} {
        return "$partner is not right behind $name"
      }
      if {$index == [llength $names] - 1} {
        return "the chain ends on $name"
      }
    }
    incr index
  }
  return ""
}

# a link cell that drives nothing goes, and so do those before it that
# then drive nothing; returns the count removed
proc scan_remove_dead {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "NULL" && $output ne ""} {
    if {[llength [$output getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
    }
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne "" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
  set removed 1
  if {$input ne "NULL"} {
    set driver [$input getFirstOutput]
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$input getBTerms]] == 0 && $driver ne "NULL" && [scan_link_cell [$driver getInst]]} {
      incr removed [scan_remove_dead [$driver getInst]]
    }
  }
  return $removed
}

# connect an iterm to a net, also on a cell kept from repair
proc scan_connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  if {$kept} {
    $inst setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$kept} {
    $inst setDoNotTouch 1
  }
}

# Every chain from first_chain on (chains of them) that holds flops of this
# level is ordered along the clock tree and stitched again. tap_pattern
# names the cells that count as clock taps in the figures.
proc scan_restitch {chains {first_chain 0} {tap_pattern clk_tap_*} {long_link 25.0}} {
  set total_removed 0
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set trace [scan_chain_trace $chain]
    if {[llength $trace] == 0} {
      puts "scan: chain $chain passes through a block; left as it is"
      continue
    }
    set flops [dict get $trace flops]
    set paths [dict create]
    set domains {}
    foreach inst $flops {
      set path [scan_clock_path $inst]
      dict set paths $inst $path
      if {[lindex $path 0] ni $domains} {
        lappend domains [lindex $path 0]
      }
    }
    if {[llength $domains] != 1} {
      error "chain $chain spans the clocks [join $domains {, }]"
    }
    set before [scan_order_figures $flops $paths $tap_pattern]

    # units: a flop, or a synchroniser's two stages, which go together
    set names [dict create]
    foreach inst $flops {
      dict set names [$inst getName] $inst
    }
    set paired {}
    set units {}
    foreach inst $flops {
      if {[dict exists $paired $inst]} {
        continue
      }
      set members [list $inst]
      set name [$inst getName]
      if {[string match *.stage1* $name]} {
        set partner [string map {.stage1 .stage2} $name]
        if {[dict exists $names $partner]} {
          lappend members [dict get $names $partner]
          dict set paired [dict get $names $partner] 1
        }
      } elseif {[string match *.stage2* $name] && [dict exists $names [string map {.stage2 .stage1} $name]]} {
        continue
      }
      lappend units [list $members [scan_tap_path [dict get $paths $inst] $tap_pattern] \
        [scan_inst_place [lindex $members 0]] [scan_inst_place [lindex $members end]]]
    }

    # from the scan_in side's driver, along the tree
    set start_driver [[dict get $trace first_net] getFirstOutput]
    if {$start_driver ne "NULL"} {
      set start [scan_inst_place [$start_driver getInst]]
    } else {
      set start [lindex $units 0 2]
    }
    set out_pin [dict get $trace out_pin]
    if {[string match *dbBTerm* $out_pin]} {
      set box [[lindex [$out_pin getBPins] 0] getBBox]
      set end [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set end [scan_inst_place [$out_pin getInst]]
    }
    lassign [scan_tree_order $units 0 $start $end] order
    lassign [scan_slack_exits $order $start $end $long_link] order exits
    set new {}
    foreach unit $order {
      lappend new {*}[lindex $unit 0]
    }
    if {[llength $new] != [llength $flops] || [lsort $new] ne [lsort $flops]} {
      error "chain $chain: the new order does not hold the same flops"
    }
    set broken [scan_sync_rule $new]
    if {$broken ne ""} {
      error "chain $chain: $broken"
    }

    # stitch: first SI on the scan_in side's net, each later SI on the QN
    # net of the flop before, the scan_out side on the last QN net
    set net [dict get $trace first_net]
    foreach inst $new {
      scan_connect [$inst findITerm SI] $net
      set net [output_net $inst QN]
    }
    if {[string match *dbBTerm* $out_pin]} {
      $out_pin connect $net
    } else {
      scan_connect $out_pin $net
    }
    set removed 0
    foreach name [lmap cell [dict get $trace cells] {$cell getName}] {
      set cell [[db_block] findInst $name]
      if {$cell ne "NULL"} {
        incr removed [scan_remove_dead $cell]
      }
    }
    incr total_removed $removed

    set check [scan_chain_trace $chain]
    if {[dict get $check flops] ne $new} {
      error "chain $chain: the stitch does not read back as ordered"
    }
    set after [scan_order_figures $new $paths $tap_pattern]
    if {![dict get $after tap_visits_whole]} {
      error "chain $chain: the new order comes back to a tap it has left"
    }
    puts [format "scan: chain %d on %s: %d flops, %d leaf groups, %d leaf crossings (%d before), %d tap crossings over %d taps (%d before), links %s um (%s before), longest %s um (%s before), %d groups ending on their flop of most slack, %d link cells removed" \
      $chain [lindex $domains 0] [dict get $after flops] [dict get $after leaf_groups] [dict get $after leaf_crossings] \
      [dict get $before leaf_crossings] [dict get $after tap_crossings] [dict get $after taps] [dict get $before tap_crossings] \
      [dict get $after length_um] [dict get $before length_um] [dict get $after longest_um] [dict get $before longest_um] $exits $removed]
  }
  puts "scan: $total_removed link cells left driving nothing removed"
}

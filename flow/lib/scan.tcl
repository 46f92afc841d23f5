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
    if {![string match ICG* [[$inst getMaster] getName]]} {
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
    if {![string match SDF* [[$inst getMaster] getName]]} {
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

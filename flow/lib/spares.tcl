# Spare cells: groups of unused gates, scan flops and a clock gate, spread
# over the standard-cell rows so that a later change of logic can be made
# in the metal and via layers alone (floorplan document, "Spare cells").
#
# The floorplan stage makes the groups (spare_insert): each group k holds
# the instances spare_kkk_KIND and its own tie cells, whose nets
# spare_kkk_hi, spare_kkk_lo_g and spare_kkk_lo_f hold every spare input;
# no spare output is connected. The groups stand at planned places
# (planned_x, planned_y) through global placement, are legalised with the
# rest, and are fixed once the placement stage ends (spare_fix). Every
# spare instance and net is dont-touch, so that no repair, resizing or
# hold buffering uses, sizes or moves them; the scan stitch passes them
# by name; the clock tree never sees them, since their clock pins are
# tied; the fill places round them.

# Kinds of a group: name, master (without the library suffix), and the tie
# net of the group that holds its inputs (hi, lo_g or lo_f). Two rows: the
# flops and the gate first, then the gates.
set spare_kinds {
  dff0    SDFHx1   lo_f
  dff1    SDFHx1   lo_f
  icg     ICGx1    lo_f
  tielo_f TIELOx1  {}
  nand0   NAND2x1  hi
  nand1   NAND2x1  hi
  aoi     AOI21x1  hi
  mux     AO22x1   hi
  tiehi   TIEHIx1  {}
  inv0    INVx1    lo_g
  inv1    INVx1    lo_g
  nor0    NOR2x1   lo_g
  nor1    NOR2x1   lo_g
  oai     OAI21x1  lo_g
  xor     XOR2x2   lo_g
  buf     BUFx6f   lo_g
  tielo_g TIELOx1  {}
}
# kinds that stand in the first row of a group
set spare_first_row {dff0 dff1 icg tielo_f}

proc spare_master {cell} {
  global allowed_vt
  set master [find_master ${cell}_ASAP7_75t_[lindex $allowed_vt 0]]
  if {$master eq "NULL" || $master eq ""} {
    error "spares: no master $cell"
  }
  return $master
}

# Row pieces free for placement: rows minus macros (with their halo) and
# placement blockages, as a list of {y x0 x1} in dbu, one per piece.
proc spare_free_rows {} {
  global macro_halo
  set halo [dbu $macro_halo]
  set blocked {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [[db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pieces {}
  foreach row [[db_block] getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach cut $blocked {
      lassign $cut bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} {
        continue
      }
      set next {}
      foreach piece $free {
        lassign $piece x0 x1
        if {$bx1 <= $x0 || $bx0 >= $x1} {
          lappend next $piece
          continue
        }
        if {$bx0 > $x0} {
          lappend next [list $x0 $bx0]
        }
        if {$bx1 < $x1} {
          lappend next [list $bx1 $x1]
        }
      }
      set free $next
    }
    foreach piece $free {
      lappend pieces [list $y0 {*}$piece]
    }
  }
  return $pieces
}

# the free place nearest to (x, y) where a group of the given width fits
# on two stacked rows, as {x y}, or {} if none lies within reach
proc spare_snap {pieces x y width reach} {
  set best {}
  set best_distance $reach
  foreach piece $pieces {
    lassign $piece py x0 x1
    if {$x1 - $x0 < $width || abs($py - $y) > $best_distance} {
      continue
    }
    set px [expr {min(max($x, $x0 + $width / 2), $x1 - $width / 2)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# Grid points of the groups: a grid over the core at spare_pitch {x y} um,
# and a denser one at spare_dense_pitch over each entry of spare_dense (a
# region's name in region_boxes, or a box in um). A dense point within
# spare_min_gap um of one already taken is left out.
proc spare_points {} {
  global spare_pitch spare_dense spare_dense_pitch spare_min_gap
  set core [[db_block] getCoreArea]
  set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] {*}$spare_pitch]]
  foreach entry $spare_dense {
    if {[llength $entry] == 1} {
      if {![info exists ::region_boxes] || ![dict exists $::region_boxes $entry]} {
        error "spares: no region $entry"
      }
      set box [dict get $::region_boxes $entry]
    } else {
      set box [lmap value $entry {dbu $value}]
    }
    lappend boxes [list {*}$box {*}$spare_dense_pitch]
  }
  set points {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 pitch_x pitch_y
    set step_x [dbu $pitch_x]
    set step_y [dbu $pitch_y]
    set columns [expr {max(1, int(round(double($x1 - $x0) / $step_x)))}]
    set rows [expr {max(1, int(round(double($y1 - $y0) / $step_y)))}]
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2 * $columns)}] \
          [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2 * $rows)}] [expr {[llength $points] == 0 ? 0 : 1}]]
      }
    }
  }
  return $points
}

proc spare_insert {} {
  global spare_kinds spare_first_row spare_pitch spare_min_gap
  set pieces [spare_free_rows]
  set row_height [[[lindex [[db_block] getRows] 0] getSite] getHeight]
  # width of each row of a group
  set widths {0 0}
  foreach {kind cell tie} $spare_kinds {
    set index [expr {$kind in $spare_first_row ? 0 : 1}]
    lset widths $index [expr {[lindex $widths $index] + [[spare_master $cell] getWidth]}]
  }
  set group_width [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set reach [dbu [expr {min([lindex $spare_pitch 0], [lindex $spare_pitch 1]) / 2.0}]]
  set gap [dbu $spare_min_gap]
  set places {}
  foreach point [spare_points] {
    lassign $point x y
    set place [spare_snap $pieces $x $y $group_width $reach]
    if {$place eq ""} {
      continue
    }
    set close 0
    foreach other $places {
      if {hypot([lindex $other 0] - [lindex $place 0], [lindex $other 1] - [lindex $place 1]) < $gap} {
        set close 1
        break
      }
    }
    if {!$close} {
      lappend places $place
    }
  }
  set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]
  set group 0
  set in_regions 0
  foreach place $places {
    lassign $place x y
    set prefix [format spare_%03d $group]
    # A group inside a placement region joins the region's group, since the
    # legaliser keeps every other cell out of a region.
    set region_group ""
    if {[info exists ::region_boxes]} {
      dict for {name box} $::region_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x + $group_width <= $x1 && $y >= $y0 && $y + 2 * $row_height <= $y1} {
          set region_group $::region_group($name)
          incr in_regions
          break
        }
      }
    }
    set nets [dict create]
    foreach tie {hi lo_g lo_f} {
      set net [odb::dbNet_create [db_block] ${prefix}_$tie]
      dict set nets $tie $net
    }
    set cursor [list [expr {$x - [lindex $widths 0] / 2}] [expr {$x - [lindex $widths 1] / 2}]]
    foreach {kind cell tie} $spare_kinds {
      set master [spare_master $cell]
      set inst [odb::dbInst_create [db_block] $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie ne "" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect [dict get $nets $tie]
        }
        if {$tie eq "" && [$mterm getIoType] eq "OUTPUT"} {
          set own [string map {tiehi hi tielo_g lo_g tielo_f lo_f} $kind]
          [$inst findITerm [$mterm getName]] connect [dict get $nets $own]
        }
      }
      set index [expr {$kind in $spare_first_row ? 0 : 1}]
      set row_y [expr {$y + $index * $row_height}]
      set site_x [lindex $cursor $index]
      $inst setLocation $site_x $row_y
      lset cursor $index [expr {$site_x + [$master getWidth]}]
      odb::dbIntProperty_create $inst planned_x $site_x
      odb::dbIntProperty_create $inst planned_y $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      if {$region_group ne ""} {
        $region_group addInst $inst
      }
    }
    dict for {tie net} $nets {
      $net setSigType SIGNAL
      $net setDoNotTouch 1
    }
    incr group
  }
  set area 0.0
  foreach inst [[db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "spares: %d groups of %d cells (%d in placement regions), %.1f um2, group %.2f um wide" $group \
    [expr {[llength $spare_kinds] / 3}] $in_regions $area [microns $group_width]]
  if {$group == 0} {
    error "spares: no group found a place"
  }
}

# Once the placement stage has legalised them, the spares stay where they
# are for good.
proc spare_fix {} {
  set count 0
  foreach inst [[db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count cells fixed"
}

# Feed points for static IR on a floorplanned level: each bump feeds its
# rail's M9 straps at four points along each strap under its pad.

set build_dir $::env(FLOW_BUILD)
set level $::env(FLOW_LEVEL)
read_db $build_dir/2_floorplan.odb
source flow/blocks/$level/bumps.tcl
# another phase of the same bump grid (scripts/ir_phase.py): "X Y", the VSS origin in um
if {[info exists ::env(BUMP_ORIGIN)]} {
  set bump_origin $::env(BUMP_ORIGIN)
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc floorplan_value {name} {
  set property [odb::dbIntProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "the floorplan left no $name"
  }
  return [$property getValue]
}

foreach name {die_x die_y notch_x notch_y} {
  set $name [floorplan_value $name]
}

proc inside_outline {x0 y0 x1 y1} {
  global notch_x notch_y die_x die_y
  if {$x0 < 0 || $y0 < 0 || $x1 > $die_x || $y1 > $die_y} {
    return 0
  }
  return [expr {$x1 <= $notch_x || $y1 <= $notch_y}]
}

set half_pad [expr {[dbu $bump_pad] / 2}]
set step [dbu $bump_pitch]
lassign $bump_origin origin_x origin_y
set origins [dict create \
  VSS [list [dbu $origin_x] [dbu $origin_y]] \
  VDD [list [expr {([dbu $origin_x] + $step / 2) % $step}] [expr {([dbu $origin_y] + $step / 2) % $step}]]]

set out [open $::env(FLOW_OUT) w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "$net_name has no M9 straps"
  }
  lassign [dict get $origins $net_name] x_start y_start
  set points {}
  set bumps 0
  for {set y $y_start} {$y + $half_pad <= $die_y} {incr y $step} {
    for {set x $x_start} {$x + $half_pad <= $die_x} {incr x $step} {
      if {$x - $half_pad < 0 || $y - $half_pad < 0} {
        continue
      }
      if {![inside_outline [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]} {
        continue
      }
      incr bumps
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1 strap_width
        if {abs($strap_x - $x) > $half_pad - $strap_width / 2} {
          continue
        }
        foreach quarter {-3 -1 1 3} {
          set point_y [expr {$y + $quarter * $half_pad / 4}]
          if {$point_y > $strap_y0 && $point_y < $strap_y1} {
            lappend points [format {["M9", %.3f, %.3f]} [microns $strap_x] [microns $point_y]]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no feed points for $net_name"
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts [format "sources: %s fed at %d points under %d bumps" $net_name [llength $points] $bumps]
}
close $out

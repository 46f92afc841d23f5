# Floorplan stage: die, macros, pins, taps, power grid and scan flops

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

# row site of the standard cells
proc core_site {} {
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      return [$master getSite]
    }
  }
  error "no standard cell in the netlist"
}

# Area the core must hold: cells as they will be after the scan swap, one
# site on each side of every padded cell, and the macros.
proc placed_area {padded} {
  set site [core_site]
  set site_area [expr {[microns [$site getWidth]] * [microns [$site getHeight]]}]
  set cells 0.0
  set padding 0.0
  set macros 0.0
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    if {[$master getName] in $padded} {
      set padding [expr {$padding + 2 * $site_area}]
    }
  }
  return [dict create cells $cells padding $padding macros $macros]
}

# die and core from an area, a utilisation and an aspect (height over width)
proc size_core {area utilisation aspect margin} {
  set site [core_site]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set core_area [expr {$area / $utilisation}]
  set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
  set width [expr {$sites * $site_width}]
  set rows [expr {int(ceil($width * $aspect / $row_height))}]
  set height [expr {$rows * $row_height}]
  set margin_x [expr {ceil($margin / $site_width) * $site_width}]
  set margin_y [expr {ceil($margin / $row_height) * $row_height}]
  set die_width [expr {$width + 2 * $margin_x}]
  set die_height [expr {$height + 2 * $margin_y}]
  initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  return [list $width $height]
}

# die and core from a core of sites x rows and a margin
proc fixed_core {sites rows margin} {
  set site [core_site]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set width [expr {$sites * $site_width}]
  set height [expr {$rows * $row_height}]
  set margin_x [expr {ceil($margin / $site_width) * $site_width}]
  set margin_y [expr {ceil($margin / $row_height) * $row_height}]
  initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  return [list $width $height]
}

# side of a master's outline that holds all its signal pins
proc pin_side_of {master} {
  set lx 1e12
  set ux -1e12
  set ly 1e12
  set uy -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set lx [expr {min($lx, [$box xMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set ly [expr {min($ly, [$box yMin])}]
        set uy [expr {max($uy, [$box yMax])}]
      }
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  if {$ux <= $width / 4} {
    return west
  }
  if {$lx >= 3 * $width / 4} {
    return east
  }
  if {$uy <= $height / 4} {
    return south
  }
  if {$ly >= 3 * $height / 4} {
    return north
  }
  error "pins of [$master getName] lie on more than one side"
}

# routing layer of a master's signal pins
proc pin_layer_of {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    }
  }
  error "[$master getName] has no signal pin"
}

# Macros in one column against the core's east or west edge, abutted and
# centred in height, turned so that their pin edge faces the logic. Each
# bottom edge sits on a multiple of the pin layer's track pitch, which
# keeps the macro pins on track.
proc place_macro_column {insts side pin_pitch} {
  set core [[db_block] getCoreArea]
  set site [core_site]
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getHeight]
  }
  set step [dbu $pin_pitch]
  set y [expr {([$core yMin] + [$core yMax] - $total) / 2}]
  set y [expr {($y / $step) * $step}]
  if {$y < [$core yMin]} {
    error "macro column of [microns $total] um does not fit the core"
  }
  foreach inst $insts {
    set master [$inst getMaster]
    set faces [pin_side_of $master]
    set toward [dict get {east west west east} $side]
    if {$faces eq $toward} {
      set orient R0
    } elseif {[dict get {east west west east} $faces] eq $toward} {
      set orient MY
    } else {
      error "[$master getName] has its pins on the $faces side"
    }
    if {$side eq "east"} {
      set x [expr {[$core xMax] - [$master getWidth]}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    } else {
      set x [$core xMin]
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr y [$master getHeight]
  }
}

# a soft placement blockage in front of the macro column, for pin escape and hold buffers
proc macro_strip {insts side width} {
  set lx 1e12
  set ux -1e12
  set ly 1e12
  set uy -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set ly [expr {min($ly, [$box yMin])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  if {$side eq "east"} {
    set blockage [odb::dbBlockage_create [db_block] [expr {$lx - [dbu $width]}] $ly $lx $uy]
  } else {
    set blockage [odb::dbBlockage_create [db_block] $ux $ly [expr {$ux + [dbu $width]}] $uy]
  }
  $blockage setSoft
}

# natural order of port names: bus by bus, bit by bit
proc port_order {a b} {
  regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - bit_a
  regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} {
    set bit_a -1
  }
  if {$bit_b eq ""} {
    set bit_b -1
  }
  return [expr {$bit_a - $bit_b}]
}

# pin slots along a vertical edge: every second track of each layer, less reserved tracks
proc edge_slots {layers corner_space} {
  set tech [[ord::get_db] getTech]
  set die [[db_block] getDieArea]
  set low [expr {[$die yMin] + [dbu $corner_space]}]
  set high [expr {[$die yMax] - [dbu $corner_space]}]
  set slots {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [[db_block] findTrackGrid $layer]
    set take 1
    foreach y [$grid getGridY] {
      if {$y < $low || $y > $high || [reserved_track $name $y]} {
        continue
      }
      if {$take} {
        lappend slots [list $y $name]
      }
      set take [expr {!$take}]
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Signal pins on one vertical edge, found by name patterns, group by group
# from south to north; each group takes a share of the edge by its pin count.
proc place_pin_groups {groups side layers} {
  set ports {}
  foreach bterm [[db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$bterm getName]
  }
  set members {}
  set placed {}
  foreach {group patterns} $groups {
    set list {}
    foreach port $ports {
      if {$port in $placed} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          lappend list $port
          lappend placed $port
          break
        }
      }
    }
    dict set members $group [lsort -command port_order $list]
  }
  set left {}
  foreach port $ports {
    if {$port ni $placed} {
      lappend left $port
    }
  }
  if {[llength $left] > 0} {
    error "ports in no pin group: [lrange $left 0 9]"
  }

  set slots [edge_slots $layers 1.0]
  set total [llength $placed]
  if {[llength $slots] < $total} {
    error "[llength $slots] pin slots for $total pins"
  }
  set die [[db_block] getDieArea]
  set tech [[ord::get_db] getTech]
  set first 0
  foreach {group patterns} $groups {
    set names [dict get $members $group]
    set count [llength $names]
    set share [expr {int(double($count) * [llength $slots] / $total)}]
    set step [expr {double($share) / max($count, 1)}]
    set index 0
    foreach name $names {
      lassign [lindex $slots [expr {$first + int($index * $step)}]] y layer
      set width [microns [[$tech findLayer $layer] getWidth]]
      set length 0.4
      if {$side eq "west"} {
        set x [expr {[microns [$die xMin]] + $length / 2}]
      } else {
        set x [expr {[microns [$die xMax]] - $length / 2}]
      }
      place_pin -pin_name $name -layer $layer -location [list $x [microns $y]] -pin_size [list $length $width]
      incr index
    }
    incr first $share
  }
}

read_lefs
read_libs
read_verilog $build_dir/synth/synth.v
link_design $level
source $block_dir/setup.tcl
read_constraints
set_layout_cells
set_wire_values

# Scan flops first, so that the block's floorplan puts the flops it finds
# into their regions as they stay.
scan_swap_flops
scan_tie_gate_enables

source $block_dir/floorplan.tcl

# taps and grid of the library, unless the block lays its own
if {![info exists own_power_grid] || !$own_power_grid} {
  source flow/lib/power.tcl
}

# spare groups on the rows that the taps and the grid leave
if {[info exists spare_pitch]} {
  source flow/lib/spares.tcl
  spare_insert
  global_connect
}

report_stage floorplan
save_stage 2_floorplan

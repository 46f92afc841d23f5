# Placement stage: global placement, scan stitch, buffering, legal placement

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

load_stage 2_floorplan

# Bounding box of the pins of a cell's signal nets, its own pins left out,
# and the place of the driver of its first input.
proc net_pins_box {inst} {
  set box {1e18 1e18 -1e18 -1e18}
  set driver ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
        if {$driver eq "" && [$iterm isInputSignal] && [$other isOutputSignal]} {
          set driver [list $x $y]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pin_box [$bpin getBBox]
        lappend points [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      }
    }
    foreach point $points {
      lassign $point x y
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  return [list $box $driver]
}

# A buffer that the timed placement or repair added can stay far outside
# the box of the pins it serves, on the far side of a hardened block from
# all of them, where legalisation put it. Such buffers go back to their
# driver, after global placement and again after repair, so that no wire
# and no repair has to cross the block.
proc pull_back_strays {distance} {
  set limit [dbu $distance]
  set total 0
  # a chain of strays comes back one buffer a round
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach inst [[db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isFixed] || [string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      lassign [net_pins_box $inst] box driver
      lassign $box x0 y0 x1 y1
      if {$x0 > $x1 || $driver eq ""} {
        continue
      }
      lassign [$inst getLocation] x y
      set away [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
      if {$away > $limit} {
        $inst setLocation {*}$driver
        incr moved
      }
    }
    incr total $moved
    if {$moved == 0} {
      break
    }
  }
  puts "place: $total buffers more than $distance um outside their nets' pins moved to their driver"
}

# Until the tree is built the clocks are ideal, but a hardened block's
# timing view already holds its own tree's delay. With ideal clocks the
# timer takes a block's clock pin that much early (the view's
# min_clock_tree_path), so that the block's registers stand at the ideal
# latency like this level's; the tree will balance them so. Every clock
# gets the blocks' tree delay as its ideal latency, the ports' budgets with
# it, so that timing-driven placement and the placed report weigh the paths
# between blocks and registers, and to and from the ports, as they will be.
# (Setting the blocks' clock pins to 0 on top of that, as this stage once
# did, put the banks' registers 176 ps before this level's and made every
# path into a bank look that much tighter: repair then buffered every
# broadcast.)
proc block_tree_delay {} {
  global block_views
  set delays {}
  dict for {block_name block_folder} $block_views {
    set in [open $block_folder/${block_name}_slow.lib]
    set text [read $in]
    close $in
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{\s*values\s*\(\s*"([^",]+)} $text -> delay]} {
      error "the slow view of $block_name gives no clock tree delay"
    }
    lappend delays $delay
  }
  return [tcl::mathfunc::min {*}$delays]
}

if {[dict size $block_views] > 0} {
  set tree_delay [block_tree_delay]
  set block_clock_pins {}
  foreach inst [[db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![dict exists $block_views [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend block_clock_pins $pin
      }
    }
  }
  if {[llength $block_clock_pins] == 0} {
    error "no clock pins on the hardened blocks"
  }
  set_clock_latency $tree_delay [all_clocks]
  puts [format "place: clocks at the blocks' tree delay, %.1f ps, over %d block clock pins too" $tree_delay [llength $block_clock_pins]]
}

set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
# Cells whose places a level planned (place_held_cells, with the integer
# properties planned_x and planned_y) stand there through global placement.
# Spare groups (spare_*) are held so too.
set held_patterns {spare_*}
if {[info exists place_held_cells]} {
  lappend held_patterns {*}$place_held_cells
}
proc held_cell {name} {
  foreach pattern $::held_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set held 0
foreach inst [[db_block] getInsts] {
  if {![held_cell [$inst getName]]} {
    continue
  }
  set x [odb::dbIntProperty_find $inst planned_x]
  set y [odb::dbIntProperty_find $inst planned_y]
  if {$x eq "NULL" || $y eq "NULL"} {
    continue
  }
  $inst setLocation [$x getValue] [$y getValue]
  $inst setPlacementStatus FIRM
  incr held
}
puts "place: $held cells at their planned places"
# Timing-driven placement buffers and sizes the netlist as it goes, and keeps
# that unless told otherwise (place_keep_resize, a share of density
# overflow; 0 keeps nothing): a level may leave buffering to the repair
# after placement, which sees the planned trees and the real placement.
if {[info exists place_keep_resize]} {
  lappend place_options -keep_resize_below_overflow $place_keep_resize
}
global_placement -timing_driven -density $place_density {*}$place_options
# cells that a level placed itself and held (place_held_cells) and the spares are legalised with the rest
set held 0
foreach inst [[db_block] getInsts] {
  if {[held_cell [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr held
  }
}
puts "place: $held held cells released for legalisation"
if {[info exists stray_distance]} {
  pull_back_strays $stray_distance
}

# chains by location, once the flops have their places
set first_chain 0
set chain_clocks {}
if {[info exists scan_first_chain]} {
  set first_chain $scan_first_chain
}
if {[info exists scan_chain_clocks]} {
  set chain_clocks $scan_chain_clocks
}
scan_stitch $scan_chains $scan_column_width $first_chain $chain_clocks

# A buffer at every port that switches, the scan ports included. Later
# repairs would take some away again, so they are kept as placed here.
# A level may name a stronger cell for its output ports (output_port_buffer_cell), where they drive the
# next level's long wires.
if {[info exists output_port_buffer_cell]} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $output_port_buffer_cell
} else {
  buffer_ports -inputs -outputs
}
set port_buffers {}
foreach bterm [[db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

estimate_parasitics -placement
repair_design
if {[info exists place_repair_timing] && $place_repair_timing} {
  repair_timing -setup -setup_margin 0
}

if {[info exists stray_distance]} {
  pull_back_strays $stray_distance
}
detailed_placement
check_placement
check_design
# the spares stay where legalisation put them (flow/lib/spares.tcl)
source flow/lib/spares.tcl
spare_fix

estimate_parasitics -placement
report_stage place
save_stage 3_place
write_def $build_dir/3_place.def
report_congestion place

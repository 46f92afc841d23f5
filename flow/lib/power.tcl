# Taps and power grid, after the macros are placed

# well taps, also closing the rows at macros
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match *_[dict get $vt_tags LVT] [$master getName]]} {
      set tap_master [$master getName]
    }
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# layers and outlines
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set core [[db_block] getCoreArea]

# The grid generator's M5 straps stay off the macros and their halos, which
# get wider straps of their own further down. It reports the macros cut off
# from its grid until then.
set macros {}
foreach inst [[db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [dbu $macro_halo]
set macro_obstructions {}
set column_x0 [$core xMax]
set column_y0 [$core yMax]
set column_y1 [$core yMin]
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_obstructions [odb::dbObstruction_create [db_block] $m5 \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set column_x0 [expr {min($column_x0, [$box xMin] - $halo)}]
  set column_y0 [expr {min($column_y0, [$box yMin])}]
  set column_y1 [expr {max($column_y1, [$box yMax])}]
}

# rails as wide as the cells' supply pins
set rail_pin [lindex [[[find_master $tap_master] findMTerm VDD] getMPins] 0]
set rail_width [microns [[$rail_pin getBBox] dy]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 straps in VDD/VSS pairs, spread evenly from the core's west edge to
# the SRAM column. The port buffers and the SRAMs' hold buffers crowd at
# these two edges, so the first and the last pair stand right there.
set pair_width [expr {2 * $m5_strap_width + $m5_pair_gap}]
set span [expr {[microns $column_x0] - [microns [$core xMin]] - 2 * $m5_edge_margin - $pair_width}]
set pairs [expr {int(ceil($span / $strap_pitch))}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_pair_gap \
  -pitch [format %.3f [expr {$span / $pairs}]] -offset $m5_edge_margin -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

foreach obstruction $macro_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Via arrays: one generated via per crossing, as many cuts as fit inside
# both wires with the enclosures of the kit's single-cut via. One via with
# one enclosure a layer, rather than single vias side by side, since the
# SRAMs' pins are missing in their GDS and the enclosures alone would stand
# too close there.
proc via_rule {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  set rule [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      dict set rule cut $layer
      dict set rule cut_x [$box getDX]
      dict set rule cut_y [$box getDY]
    } else {
      dict set rule [$layer getRoutingLevel] [list $layer [$box getDX] [$box getDY]]
    }
  }
  lassign [lsort -integer [lsearch -all -inline -regexp [dict keys $rule] {^\d+$}]] lower upper
  lassign [dict get $rule $lower] bottom bottom_x bottom_y
  lassign [dict get $rule $upper] top top_x top_y
  set cut_x [dict get $rule cut_x]
  set cut_y [dict get $rule cut_y]
  return [dict create name $name cut [dict get $rule cut] bottom $bottom top $top cut_x $cut_x cut_y $cut_y \
    bottom_x [expr {($bottom_x - $cut_x) / 2}] bottom_y [expr {($bottom_y - $cut_y) / 2}] \
    top_x [expr {($top_x - $cut_x) / 2}] top_y [expr {($top_y - $cut_y) / 2}]]
}

proc cut_count {low high size step} {
  if {$high - $low < $size} {
    return 0
  }
  return [expr {($high - $low - $size) / $step + 1}]
}

# vertical boxes that continue one another, as one box each
proc join_boxes {boxes} {
  set joined {}
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $box x0 y0 x1 y1
    set last [lindex $joined end]
    if {$last ne "" && [lindex $last 0] == $x0 && [lindex $last 2] == $x1 && [lindex $last 3] >= $y0} {
      lset joined end 3 [expr {max([lindex $last 3], $y1)}]
    } else {
      lappend joined $box
    }
  }
  return $joined
}

# via between a lower and an upper wire (boxes as x0 y0 x1 y1) where they cross
proc place_via_array {wire rule lower upper} {
  global via_count pg_vias
  set space [dbu $::pg_cut_space]
  set step_x [expr {[dict get $rule cut_x] + $space}]
  set step_y [expr {[dict get $rule cut_y] + $space}]
  set x0 [expr {max([lindex $lower 0] + [dict get $rule bottom_x], [lindex $upper 0] + [dict get $rule top_x])}]
  set x1 [expr {min([lindex $lower 2] - [dict get $rule bottom_x], [lindex $upper 2] - [dict get $rule top_x])}]
  set y0 [expr {max([lindex $lower 1] + [dict get $rule bottom_y], [lindex $upper 1] + [dict get $rule top_y])}]
  set y1 [expr {min([lindex $lower 3] - [dict get $rule bottom_y], [lindex $upper 3] - [dict get $rule top_y])}]
  set columns [cut_count $x0 $x1 [dict get $rule cut_x] $step_x]
  set rows [cut_count $y0 $y1 [dict get $rule cut_y] $step_y]
  if {$columns == 0 || $rows == 0} {
    return
  }
  set name [dict get $rule name]_${rows}x$columns
  if {![dict exists $pg_vias $name]} {
    set params [odb::dbViaParams]
    $params setBottomLayer [dict get $rule bottom]
    $params setCutLayer [dict get $rule cut]
    $params setTopLayer [dict get $rule top]
    $params setXCutSize [dict get $rule cut_x]
    $params setYCutSize [dict get $rule cut_y]
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure [dict get $rule bottom_x]
    $params setYBottomEnclosure [dict get $rule bottom_y]
    $params setXTopEnclosure [dict get $rule top_x]
    $params setYTopEnclosure [dict get $rule top_y]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create [db_block] $name]
    $via setViaParams $params
    dict set pg_vias $name $via
  }
  odb::dbSBox_create $wire [dict get $pg_vias $name] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  incr via_count [expr {$rows * $columns}]
}

set pg_cut_space $via_cut_space
set pg_vias [dict create]
set v4_rule [via_rule VIA45]
set v5_rule [via_rule VIA56]

# wires drawn below: net, layer, x0, y0, x1, y1
set shapes {}

# SRAM straps: wide M5 pairs on tracks over each macro's full height, so
# that abutted macros share them. They are centred on the supply pins,
# whose middle is where the static drop analysis feeds the macro's current
# in, and stay clear of the signal pin edge.
set m5_grid [[db_block] findTrackGrid $m5]
set m5_first [lindex [lsort -integer [$m5_grid getGridX]] 0]
set m5_pitch [$m5 getPitch]
set sram_width [dbu $sram_strap_width]
set sram_step [expr {[dbu $sram_strap_pitch] / 2}]
foreach inst $macros {
  set pin_x0 [[$inst getBBox] xMax]
  set pin_x1 [[$inst getBBox] xMin]
  foreach net_name {VDD VSS} {
    foreach geometry [[$inst findITerm $net_name] getGeometries] {
      lassign $geometry layer rect
      set pin_x0 [expr {min($pin_x0, [$rect xMin])}]
      set pin_x1 [expr {max($pin_x1, [$rect xMax])}]
    }
  }
  set count [expr {2 * $sram_strap_pairs}]
  set first [expr {($pin_x0 + $pin_x1 - ($count - 1) * $sram_step) / 2}]
  set first [expr {$m5_first + int(round(double($first - $m5_first) / $m5_pitch)) * $m5_pitch}]
  set box [$inst getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$first + $index * $sram_step}]
    if {$x - $sram_width / 2 < $pin_x0 || $x + $sram_width / 2 > $pin_x1} {
      error "SRAM straps do not fit over the supply pins of [$inst getName]"
    }
    lappend shapes [list [lindex {VDD VSS} [expr {$index % 2}]] $m5 \
      [expr {$x - $sram_width / 2}] [$box yMin] [expr {$x + $sram_width / 2}] [$box yMax]]
  }
}

# M6 straps and supply pins, drawn here to keep the reserved tracks free.
# Every m6_pair_period-th gap between reserved tracks holds a VDD and a VSS
# strap of minimum width across the core, on two tracks that hold no signal
# pin. Over the SRAM column every other gap holds one wide strap, VDD and
# VSS in turn, as wide as the spacing table allows next to a minimum-width
# wire on each reserved track. Each strap is a supply pin over its whole
# length, so the top can join it anywhere.
set m6_width [$m6 getWidth]
set m6_pitch [$m6 getPitch]
set gap_length [expr {$mfg_reserved_period * $m6_pitch}]

set reserved {}
foreach y [lsort -integer -unique [[[db_block] findTrackGrid $m6] getGridY]] {
  if {[reserved_track M6 $y]} {
    lappend reserved $y
  }
}

# widest strap between two reserved tracks
set wide_spacing [$m6 findV55Spacing $gap_length [$core dx]]
set wide_width [expr {$gap_length - $m6_width - 2 * $wide_spacing}]
if {$wide_width <= $m6_width || [$m6 findV55Spacing $wide_width [$core dx]] != $wide_spacing} {
  error "no strap wider than [microns $m6_width] um fits between reserved tracks"
}

# tracks of a gap, counted from its lower reserved track, that hold no M6 signal pin
set pin_tracks {}
foreach bterm [[db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        set index [expr {(([$box yMin] + [$box yMax]) / 2 - [lindex $reserved 0]) / $m6_pitch}]
        lappend pin_tracks [expr {$index % $mfg_reserved_period}]
      }
    }
  }
}
set pair_tracks {}
for {set track 1} {$track < $mfg_reserved_period} {incr track} {
  if {$track ni $pin_tracks} {
    lappend pair_tracks $track
  }
}
if {[llength $pair_tracks] < 2} {
  error "every free M6 track holds signal pins"
}
lassign $pair_tracks vdd_track vss_track

set wide_count 0
for {set gap 0} {$gap < [llength $reserved] - 1} {incr gap} {
  set y [lindex $reserved $gap]
  if {$gap % $m6_pair_period == 0} {
    foreach net_name {VDD VSS} track [list $vdd_track $vss_track] {
      set y0 [expr {$y + $track * $m6_pitch - $m6_width / 2}]
      set y1 [expr {$y0 + $m6_width}]
      if {$y0 >= [$core yMin] && $y1 <= [$core yMax]} {
        lappend shapes [list $net_name $m6 [$core xMin] $y0 [$core xMax] $y1]
      }
    }
  } elseif {$gap % 2 == 1} {
    set y0 [expr {$y + $m6_width / 2 + $wide_spacing}]
    set y1 [expr {$y0 + $wide_width}]
    if {$y0 >= $column_y0 && $y1 <= $column_y1} {
      lappend shapes [list [lindex {VDD VSS} [expr {$wide_count % 2}]] $m6 $column_x0 $y0 [$core xMax] $y1]
      incr wide_count
    }
  }
}

# straps, pins and vias of each net
set via_count 0
foreach net_name {VDD VSS} {
  set net [[db_block] findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]

  set m5_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend m5_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set m6_boxes {}
  foreach shape $shapes {
    lassign $shape shape_net layer x0 y0 x1 y1
    if {$shape_net ne $net_name} {
      continue
    }
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    if {$layer eq $m5} {
      lappend m5_boxes [list $x0 $y0 $x1 $y1]
    } else {
      lappend m6_boxes [list $x0 $y0 $x1 $y1]
      odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    }
  }
  $pin setPlacementStatus FIRM
  set m5_boxes [join_boxes $m5_boxes]

  # SRAM supply pins to the M5 straps over them
  foreach inst $macros {
    foreach geometry [[$inst findITerm $net_name] getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $m4} {
        continue
      }
      set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      foreach box $m5_boxes {
        if {[lindex $box 0] < [lindex $pin_box 2] && [lindex $box 2] > [lindex $pin_box 0] &&
            [lindex $box 1] <= [lindex $pin_box 1] && [lindex $box 3] >= [lindex $pin_box 3]} {
          place_via_array $wire $v4_rule $pin_box $box
        }
      }
    }
  }

  # M5 straps to the M6 straps across them
  foreach strap $m6_boxes {
    foreach box $m5_boxes {
      if {[lindex $box 0] < [lindex $strap 2] && [lindex $box 2] > [lindex $strap 0] &&
          [lindex $box 1] <= [lindex $strap 1] && [lindex $box 3] >= [lindex $strap 3]} {
        place_via_array $wire $v5_rule $box $strap
      }
    }
  }
}
puts "power: [llength $shapes] straps, $wide_count M6 straps [microns $wide_width] um wide over the SRAMs, $via_count V4 and V5 cuts"

foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    error "supply $net_name is not whole"
  }
}

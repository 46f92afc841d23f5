# Top floorplan

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
}

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step + 1e-9)) * $step}]
}

# The bank's placement steps in x and y, from the rules: on them its tracks
# and its reserved M6 tracks fall on the top's grid, mirrored or not.
proc bank_steps {} {
  set in [open [file rootname [rules_file]].json]
  set text [read $in]
  close $in
  if {![regexp {"stq_bank"\s*:\s*\{[^\}]*\}} $text block]
      || ![regexp {"x_step"\s*:\s*([0-9.]+)} $block -> x_step]
      || ![regexp {"y_step"\s*:\s*([0-9.]+)} $block -> y_step]} {
    error "the rules give no placement steps for stq_bank"
  }
  return [list [dbu $x_step] [dbu $y_step]]
}

# bank outline
set bank_master [find_master stq_bank]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
lassign [bank_steps] x_step y_step

# Columns west to east: c0, T1, c1, channel, c2, T2, c3. T1 has two
# widths: trunk1_width in row r0, between u_bank0 and u_bank1, and
# trunk1_north_width north of the spine, between the banks of rows r1 and
# r2, so column c1 stands at two places: c1 in row r0 and c1n above the
# spine. The notch's west edge is the channel beside c1n; the south row
# has its own plain channel between c1 and c2.
set column_x(c0) 0
set column_x(c1) [snap_up [expr {$column_x(c0) + $bank_width + [dbu $trunk1_width]}] $x_step]
set column_x(c1n) [snap_up [expr {$column_x(c0) + $bank_width + [dbu $trunk1_north_width]}] $x_step]
if {$column_x(c1n) > $column_x(c1)} {
  error "T1 is wider north of the spine than in row r0"
}
set notch_x [snap_down [expr {$column_x(c1n) + $bank_width + [dbu $notch_channel]}] $x_step]
if {$notch_x < $column_x(c1n) + $bank_width} {
  error "no channel between column c1 and the notch"
}
set column_x(c2) [snap_down [expr {$column_x(c1) + $bank_width + [dbu $notch_channel]}] $x_step]
if {$column_x(c2) < $column_x(c1) + $bank_width} {
  error "no channel between columns c1 and c2"
}
set column_x(c3) [snap_up [expr {$column_x(c2) + $bank_width + [dbu $trunk2_width]}] $x_step]
set die_x [expr {$column_x(c3) + $bank_width}]

# the column a bank of a slot stands in
proc slot_x {column row} {
  global column_x
  if {$column eq "c1" && $row ne "r0"} {
    return $column_x(c1n)
  }
  return $column_x($column)
}

# rows south to north: r0, S1, notch edge = r1, r2
set row_y(r0) 0
set row_y(r1) [snap_up [expr {$row_y(r0) + $bank_height + [dbu $spine_height]}] $y_step]
set notch_y $row_y(r1)
set row_y(r2) [snap_up [expr {$row_y(r1) + $bank_height}] $y_step]
set die_y [expr {$row_y(r2) + $bank_height}]

# trunks and spine: trunk1_x1 is T1's east edge in row r0, trunk1n_x1 north
# of the spine
set trunk1_x0 [expr {$column_x(c0) + $bank_width}]
set trunk1_x1 $column_x(c1)
set trunk1n_x1 $column_x(c1n)
set trunk2_x0 [expr {$column_x(c2) + $bank_width}]
set trunk2_x1 $column_x(c3)
set spine_y0 [expr {$row_y(r0) + $bank_height}]
set spine_y1 $row_y(r1)
set channel_x0 [expr {$column_x(c1n) + $bank_width}]
set south_channel_x0 [expr {$column_x(c1) + $bank_width}]

# L-shaped die and core, the notch cut from the north-east corner
set outline {}
foreach {x y} [list 0 0 $die_x 0 $die_x $notch_y $notch_x $notch_y $notch_x $die_y 0 $die_y] {
  lappend outline [microns $x] [microns $y]
}
initialize_floorplan -site [[core_site] getName] -die_area $outline -core_area $outline

# A supply rail on the notch's edge cannot reach the straps, which end
# there: the row under that edge stops at the notch's corner.
foreach row [[db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] == $notch_y && [$box xMax] > $notch_x} {
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {($notch_x - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create [db_block] $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
source $platform/openRoad/make_tracks.tcl
read_rules

# banks, pin edge toward their trunk
foreach {name column row} $bank_slots {
  set inst [[db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no bank instance $name"
  }
  set slot_x [slot_x $column $row]
  place_macro -macro_name $name -location [list [microns $slot_x] [microns $row_y($row)]] \
    -orientation [dict get $bank_orient $column] -exact
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  if {$x != $slot_x || $y != $row_y($row)} {
    error "$name landed at [microns $x] [microns $y]"
  }
}

# The channel between the south row's middle banks faces no pin and ends
# at the die's edge: wires that went down it could only cross a bank, so it
# is closed to routing.
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel]} {
    odb::dbObstruction_create [db_block] $layer $south_channel_x0 0 $column_x(c2) $spine_y0
  }
}


# register regions
set region_boxes [dict create \
  spine_west [list 0 $spine_y0 [dbu $spine_west_length] $spine_y1] \
  trunk1_middle [list [expr {($trunk1_x0 + $trunk1n_x1 - [dbu $trunk1_middle_width]) / 2}] [expr {$row_y(r2) - [dbu $trunk1_middle_height] / 2}] \
    [expr {($trunk1_x0 + $trunk1n_x1 + [dbu $trunk1_middle_width]) / 2}] [expr {$row_y(r2) + [dbu $trunk1_middle_height] / 2}]] \
  notch_south [list [expr {$notch_x + [dbu $notch_corner_size] / 2}] [expr {$notch_y - [dbu $notch_south_depth]}] \
    [expr {$notch_x + [dbu $notch_south_pin_reach]}] $notch_y] \
  notch_corner [list [expr {$notch_x - [dbu $notch_corner_size]}] [expr {$notch_y - [dbu $notch_corner_size]}] \
    [expr {$notch_x + [dbu $notch_corner_size] / 2}] $notch_y] \
  hub [list $trunk1_x0 [expr {$spine_y0 + [dbu $hub_floor_height]}] [expr {$notch_x - [dbu $notch_corner_size]}] $spine_y1] \
  trunk1_south [list $trunk1_x0 0 $trunk1_x1 [dbu $trunk1_south_depth]]]
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create [db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set region_group($name) [odb::dbGroup_create $region $name]
  set region_count($name) 0
}
foreach inst [[db_block] getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach {region patterns} $register_regions {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      $region_group($region) addInst $inst
      incr region_count($region)
      break
    }
  }
}
foreach {region patterns} $register_regions {
  puts [format "floorplan: region %s holds %d registers" $region $region_count($region)]
}

# Broadcast trees (floorplan document, "Broadcast repeaters"). Every net of
# the top that reaches the pins of three banks or more gets a planned tree
# along the trunks and the spine: a node buffer in front of each pair of
# banks that face each other across a trunk, at the height of the net's
# pins there; one where T1 meets the spine for the pairs of T1; one at T2's
# head for the south arm; and a spine repeater half way along the spine on
# the side of the trunk farther from the net's register; and a root beside
# the register, which drives the rest. Each node's place but the root's
# is planned here, spread over a box so that the nodes do not pile up, and
# given to it at placement (planned_x, planned_y), where it holds through
# global placement and is then legalised with the rest. The nodes are kept,
# and timing repair only tops the trees up.
set bank_pairs {p01 {c0r0 c1r0} p45 {c0r1 c1r1} p67 {c0r2 c1r2} p23 {c2r0 c3r0}}
set slot_of_bank {}
foreach {name column row} $bank_slots {
  dict set slot_of_bank $name $column$row
}
set pair_of_slot {}
dict for {pair slots} $bank_pairs {
  foreach slot $slots {
    dict set pair_of_slot $slot $pair
  }
}
# T1's junction with the spine lies within T1's narrower, northern width,
# which both of its parts share
set trunk1_centre [expr {($trunk1_x0 + $trunk1n_x1) / 2}]
set trunk2_centre [expr {($trunk2_x0 + $trunk2_x1) / 2}]
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
set spine_middle [expr {($trunk1_centre + $trunk2_centre) / 2}]

# boxes over which the nodes of a kind are spread: x0 y0 x1 y1, and the
# number of nodes a row of the spread
set inset [dbu $broadcast_node_inset]
set node_boxes [dict create \
  t1 [list [expr {$trunk1_x0 + $inset}] [expr {$spine_y0 + $inset}] [expr {$trunk1n_x1 - $inset}] [expr {$spine_y1 - $inset}]] \
  t2 [list [expr {$trunk2_x0 + $inset}] [expr {$spine_y0 + $inset}] [expr {$trunk2_x1 - $inset}] [expr {$spine_y1 - $inset}]] \
  spine [list [expr {$spine_middle - [dbu $broadcast_spine_spread] / 2}] [expr {$spine_y0 + $inset}] \
    [expr {$spine_middle + [dbu $broadcast_spine_spread] / 2}] [expr {$spine_y1 - $inset}]]]
set node_index {}
set site_width [[core_site] getWidth]
set row_height [[core_site] getHeight]

# place of the next node of a kind: the junction nodes row by row over
# their box; a pair node at its pins' height, spread across its trunk
proc node_place {kind pin_y} {
  global node_boxes node_index site_width row_height trunk1_x0 trunk1_x1 trunk1n_x1 trunk2_x0 trunk2_x1 inset
  global broadcast_node_row broadcast_node_pitch
  set index [expr {[dict exists $node_index $kind] ? [dict get $node_index $kind] : 0}]
  dict set node_index $kind [expr {$index + 1}]
  if {[dict exists $node_boxes $kind]} {
    lassign [dict get $node_boxes $kind] x0 y0 x1 y1
    set x [expr {$x0 + ($index % $broadcast_node_row) * ($x1 - $x0) / $broadcast_node_row}]
    set y [expr {$y0 + ($index / $broadcast_node_row) * [dbu $broadcast_node_pitch]}]
    if {$y > $y1} {
      set y [expr {$y0 + ($y - $y0) % ($y1 - $y0)}]
    }
  } else {
    if {$kind eq "p23"} {
      set x0 [expr {$trunk2_x0 + $inset}]
      set x1 [expr {$trunk2_x1 - $inset}]
    } elseif {$kind eq "p01"} {
      set x0 [expr {$trunk1_x0 + $inset}]
      set x1 [expr {$trunk1_x1 - $inset}]
    } else {
      set x0 [expr {$trunk1_x0 + $inset}]
      set x1 [expr {$trunk1n_x1 - $inset}]
    }
    set x [expr {$x0 + ($index % $broadcast_node_row) * ($x1 - $x0) / $broadcast_node_row}]
    set y $pin_y
  }
  return [list [expr {($x / $site_width) * $site_width}] [expr {($y / $row_height) * $row_height}]]
}

# the register region of an instance, by the patterns of register_regions
proc instance_region {name} {
  global register_regions
  foreach {region patterns} $register_regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return hub
}

# the register behind a driver, through up to three cells of one input
proc driving_register {inst} {
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set driver [[lindex $inputs 0] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

# Planned span repeaters. A node's wire to the next node runs on the
# trunks' and the spine's M2 to M7, whose resistance makes its delay and
# slew grow with the square of its length: on release 1.1 the ECO had to
# split 17 spans of 150 to 200 um whose load slew read 280 to 354 ps. A
# span between planned places longer than broadcast_max_span um gets a
# repeater half way, planned here with the other nodes. The root's place
# is taken as the corner of its register's region farthest from the next
# node, since the placer puts the register anywhere in it.
proc planned_place {pin} {
  set inst [[db_block] findInst [lindex [split $pin /] 0]]
  return [list [[odb::dbIntProperty_find $inst planned_x] getValue] [[odb::dbIntProperty_find $inst planned_y] getValue]]
}

proc span_length {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# the place of a box farthest from a point
proc farthest_corner {box to} {
  lassign $box x0 y0 x1 y1
  lassign $to x y
  return [list [expr {abs($x - $x0) > abs($x - $x1) ? $x0 : $x1}] [expr {abs($y - $y0) > abs($y - $y1) ? $y0 : $y1}]]
}

# The loads of a node at place 'from': a node load more than
# broadcast_max_span um away is driven through a repeater half way, spread
# over a box broadcast_spine_spread um across the span so that the
# repeaters of one span do not pile up.
proc span_loads {from pins {from_box {}}} {
  global broadcast_max_span broadcast_spine_spread broadcast_trunk_cell broadcast_node_row broadcast_node_pitch
  global site_width row_height node_index span_repeaters
  set loads {}
  foreach pin $pins {
    if {![string match bcast_* $pin]} {
      lappend loads $pin
      continue
    }
    set to [planned_place $pin]
    set start $from
    if {[llength $from_box] == 4} {
      set start [farthest_corner $from_box $to]
    }
    if {[span_length $start $to] <= [dbu $broadcast_max_span]} {
      lappend loads $pin
      continue
    }
    lassign $start x0 y0
    lassign $to x1 y1
    set kind [expr {abs($x1 - $x0) >= abs($y1 - $y0) ? "span_h" : "span_v"}]
    set index [expr {[dict exists $node_index $kind] ? [dict get $node_index $kind] : 0}]
    dict set node_index $kind [expr {$index + 1}]
    set spread [dbu $broadcast_spine_spread]
    set step [expr {($index % $broadcast_node_row) * $spread / $broadcast_node_row - $spread / 2}]
    set lift [expr {(($index / $broadcast_node_row) % 8) * [dbu $broadcast_node_pitch]}]
    set x [expr {($x0 + $x1) / 2 + $step}]
    set y [expr {($y0 + $y1) / 2 + $lift}]
    set x [expr {($x / $site_width) * $site_width}]
    set y [expr {($y / $row_height) * $row_height}]
    set inst [insert_buffer -buffer_cell $broadcast_trunk_cell -load_pins [list $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name bcast_span -net_name bcast_span]
    $inst setPlacementStatus NONE
    set placed [[db_block] findInst [$inst getName]]
    odb::dbIntProperty_create $placed planned_x $x
    odb::dbIntProperty_create $placed planned_y $y
    lappend ::tree_nodes $inst
    dict incr span_repeaters $kind
    lappend loads "[$inst getName]/A"
  }
  return $loads
}

proc tree_node {kind cell pins {pin_y 0}} {
  lassign [node_place $kind $pin_y] x y
  set pins [span_loads [list $x $y] $pins]
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name bcast_$kind -net_name bcast_$kind]
  $inst setPlacementStatus NONE
  set placed [[db_block] findInst [$inst getName]]
  odb::dbIntProperty_create $placed planned_x $x
  odb::dbIntProperty_create $placed planned_y $y
  lappend ::tree_nodes $inst
  return "[$inst getName]/A"
}

set tree_counts {}
set span_repeaters {}
set tree_nodes {}
set planned 0
foreach net [[db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in {clk rp_clk}} {
    continue
  }
  set driver ""
  set pair_pins {}
  set banks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isBlock] && [dict exists $slot_of_bank [$inst getName]]} {
      set pair [dict get $pair_of_slot [dict get $slot_of_bank [$inst getName]]]
      lassign [$iterm getAvgXY] found x y
      dict lappend pair_pins $pair [list "[$inst getName]/[[$iterm getMTerm] getName]" $y]
      lappend banks [$inst getName]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [llength [lsort -unique $banks]] < 3} {
    continue
  }
  # a node in front of each pair, at its pins' height
  set node {}
  foreach pair {p67 p45 p01 p23} {
    if {![dict exists $pair_pins $pair]} {
      continue
    }
    set pins {}
    set sum_y 0
    foreach entry [dict get $pair_pins $pair] {
      lappend pins [lindex $entry 0]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set y [expr {int($sum_y / [llength $pins])}]
    set cell $broadcast_pair_cell
    if {$pair eq "p45" && [dict exists $node p67]} {
      lappend pins [dict get $node p67]
      set cell $broadcast_trunk_cell
    }
    dict set node $pair [tree_node $pair $cell $pins $y]
    dict incr tree_counts $pair
  }
  # T1's junction with the spine for T1's pairs, T2's head for the south arm
  set west {}
  foreach pair {p45 p01} {
    if {[dict exists $node $pair]} {
      lappend west [dict get $node $pair]
    }
  }
  if {[llength $west] > 0} {
    set west [list [tree_node t1 $broadcast_junction_cell $west]]
    dict incr tree_counts t1
  }
  set east {}
  if {[dict exists $node p23]} {
    set east [list [tree_node t2 $broadcast_trunk_cell [list [dict get $node p23]]]]
    dict incr tree_counts t2
  }
  # the spine repeater, on the far side from the net's register
  if {[llength $west] > 0 && [llength $east] > 0} {
    set box [dict get $region_boxes [instance_region [driving_register $driver]]]
    if {([lindex $box 0] + [lindex $box 2]) / 2 < $spine_middle} {
      set east [list [tree_node spine $broadcast_junction_cell $east]]
    } else {
      set west [list [tree_node spine $broadcast_junction_cell $west]]
    }
    dict incr tree_counts spine
  }
  # the root beside the register, which the placer places
  set register_box [dict get $region_boxes [instance_region [driving_register $driver]]]
  set heads [span_loads [list [expr {([lindex $register_box 0] + [lindex $register_box 2]) / 2}] \
    [expr {([lindex $register_box 1] + [lindex $register_box 3]) / 2}]] [concat $west $east] $register_box]
  set root [insert_buffer -buffer_cell $broadcast_root_cell -load_pins $heads \
    -buffer_name bcast_root -net_name bcast_root]
  $root setPlacementStatus NONE
  lappend tree_nodes $root
  dict incr tree_counts root
  incr planned
}
# kept once every tree stands, since a buffer cannot be put in front of a kept one
foreach inst $tree_nodes {
  set_dont_touch $inst
}
puts "floorplan: $planned broadcast trees planned, node buffers [join [lmap {kind count} $tree_counts {string cat $kind " " $count}] {, }]"
puts "floorplan: span repeaters on spans over $broadcast_max_span um: [join [lmap {kind count} $span_repeaters {string cat $kind " " $count}] {, }]"

# well taps, also closing the rows at the banks and the die's edges
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match *_[dict get $vt_tags LVT] [$master getName]]} {
      set tap_master [$master getName]
    }
  }
}
set tech [[ord::get_db] getTech]
foreach layer_name {M5 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [[db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set first_track($layer_name) [microns [lindex [lsort -integer [$grid getGridX]] 0]]
  } else {
    set first_track($layer_name) [microns [lindex [lsort -integer [$grid getGridY]] 0]]
  }
  set track_pitch($layer_name) [microns [$layer getPitch]]
}
set m5_offset [expr {$first_track(M5) + 16 * $track_pitch(M5) - $m5_strap_width / 2}]
set m6_offset [expr {$first_track(M6) + 32 * $track_pitch(M6) - $m6_strap_width / 2}]
# centres of the M5 straps, VSS and VDD in turn, from the core's west edge:
# the grid generator centres the first strap on the offset
set m5_strap_centres [expr {[[[db_block] getCoreArea] xMin] + [dbu $m5_offset]}]
set m5_strap_step [expr {[dbu $m5_strap_pitch] / 2}]
set m5_strap_half [expr {[dbu $m5_strap_width] / 2}]

# The inner corners where a trunk meets S1: routes between the spine and
# a trunk turn there, and the repair buffers on those routes crowded round
# the corners beside u_bank1 and u_bank5, whose 20 um squares held most of
# the detailed router's violations (top_route_6); with those two cleared,
# the last shorts stood at the corner of u_bank2 (top_route_7). The rows
# are cut out of a square round each corner, so that only wires use it;
# the row pieces get their end caps and taps below.
#
# A row piece's cut end stands just past an M5 strap (the nearest one of
# either net, so the end moves by about a quarter of the strap pitch at most):
# the rails of a piece that ended short of a strap hung on from the last
# one. On release 1.2 the pieces between T1's two northern corners ended
# 0.06 um short of the VDD strap at x 122.16 um, so their VDD rails ran
# 10.4 um past the strap at 111.60 um; that pocket of 28 x 14 um held 1,881
# of the hub's buffers (1.7 mW), and its east end was the top's worst VDD
# point, 19.3 mV (2.756%) against 16.5 mV at u_bank3.
proc m5_strap_end {x side} {
  global m5_strap_centres m5_strap_step m5_strap_half
  set margin [[core_site] getWidth]
  set k [expr {int(round(double($x - $m5_strap_centres) / $m5_strap_step))}]
  set best ""
  foreach index [list [expr {$k - 1}] $k [expr {$k + 1}]] {
    set centre [expr {$m5_strap_centres + $index * $m5_strap_step}]
    if {$side eq "east"} {
      set end [expr {$centre + $m5_strap_half + $margin}]
    } else {
      set end [expr {$centre - $m5_strap_half - $margin}]
    }
    if {$best eq "" || abs($end - $x) < abs($best - $x)} {
      set best $end
    }
  }
  return $best
}
proc cut_rows {x0 y0 x1 y1} {
  set cut 0
  set end_x0 [m5_strap_end $x0 east]
  set start_x1 [m5_strap_end $x1 west]
  foreach row [[db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($end_x0 - $origin_x + $site_width - 1) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create [db_block] ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$origin_x + (($start_x1 - $origin_x) / $site_width) * $site_width}]
    set right_sites [expr {($row_x1 - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create [db_block] ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
    }
    incr cut
  }
  return $cut
}
set keepout [dbu $corner_keepout]
set corners [list $trunk1_x0 $spine_y0 $trunk1_x1 $spine_y0 $trunk1_x0 $spine_y1 $trunk1n_x1 $spine_y1 \
  $trunk2_x0 $spine_y0 $trunk2_x1 $spine_y0]
foreach {corner_x corner_y} $corners {
  set cut [cut_rows [expr {$corner_x - $keepout}] [expr {$corner_y - $keepout}] [expr {$corner_x + $keepout}] [expr {$corner_y + $keepout}]]
  puts [format "floorplan: %d rows cut round the corner at (%.2f, %.2f) um, pieces ending at %.3f and %.3f um" $cut \
    [microns $corner_x] [microns $corner_y] [microns [m5_strap_end [expr {$corner_x - $keepout}] east]] \
    [microns [m5_strap_end [expr {$corner_x + $keepout}] west]]]
}

# Rows in the plain channels go: beside the notch they are too short to
# hold a tap, and between stacked banks too low to leave room for wires out.
# Only wires use the channels.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width -row_min_height $row_min_height

# A blockage in front of each bank's pin edge keeps the placer's cells
# away, so the wires into its 1,450 pins find room: the buffers of the
# broadcasts would otherwise crowd right up to the pins. It starts behind
# the end caps that close the rows at the bank.
set cap_width [[find_master $tap_master] getWidth]
foreach {name column row} $bank_slots {
  set box [[[db_block] findInst $name] getBBox]
  set clear [expr {[dbu $macro_halo] + $cap_width}]
  if {[dict get $bank_orient $column] eq "R0"} {
    set strip [list [expr {[$box xMin] - [dbu $pin_strip_width]}] [$box yMin] [expr {[$box xMin] - $clear}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMax] + $clear}] [$box yMin] [expr {[$box xMax] + [dbu $pin_strip_width]}] [$box yMax]]
  }
  create_blockage -region [lmap value $strip {microns $value}]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails as wide as the cells' supply pins
set rail_pin [lindex [[[find_master $tap_master] findMTerm VDD] getMPins] 0]
set rail_width [microns [[$rail_pin getBBox] dy]]

# Straps centred on tracks. The rules keep the reserved M7 tracks free of
# power too, so each M7 strap sits on the free track three pitches after a
# reserved track and two before the next, where neither the strap nor the
# enclosures of its vias come within spacing of a reserved track: VDD in
# every m7_strap_period-th gap and VSS half way between.
set m7_width $mfg_reserved_width
set m7_strap_pitch [expr {$m7_strap_period * $mfg_reserved_period * $mfg_reserved_pitch}]
set m7_offset [expr {$mfg_reserved_offset + ($mfg_reserved_phase + 3) * $mfg_reserved_pitch - $m7_width / 2}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] \
  -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_strap_pitch / 2 - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4 - $m8_strap_width / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4 - $m9_strap_width / 2}]

# Each strap layer joins the next one up: a connection that skips layers
# over the banks leaves channels that the grid generator cannot repair.
# The kit's V6 spacing needs a wider cut pitch than the generator draws,
# and V8 does for the GDS.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# the banks' M6 supply pins meet the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells stq_bank \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# The grid generator cuts straps at every obstruction, and the reserved
# tracks' run beside the M7 straps, so those go for its run and the rules
# lay them again.
set reserved_layer [$tech findLayer $mfg_reserved_layer]
foreach obstruction [[db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
read_rules
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Pins: each edge's stretch, its pins on every second track of its layers,
# clear of reserved tracks and supply shapes. The ports found by each
# group's patterns share the stretch by their count, in group order from
# west to east or south to north.
set pin_stretches [dict create \
  west [list west 0 $spine_y0 $spine_y1 0] \
  notch_west [list east $notch_x $notch_y [expr {$notch_y + [dbu $notch_west_pin_reach]}] [dbu $pin_inset]] \
  notch_south [list north $notch_y $notch_x [expr {$notch_x + [dbu $notch_south_pin_reach]}] [dbu $pin_inset]] \
  north [list north $die_y $trunk1_x0 $trunk1n_x1 0] \
  south [list south 0 $trunk1_x0 $trunk1_x1 0] \
  south_t2 [list south 0 $trunk2_x0 $trunk2_x1 0]]

# supply shapes on a layer near a stretch of the die's edge
proc supply_boxes {layer_name x0 y0 x1 y1} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[[db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        if {$layer_name ni [lmap layer $layers {$layer getName}]} {
          continue
        }
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# pin boxes on one stretch: {position layer x0 y0 x1 y1}
proc stretch_slots {side edge low high inset layers} {
  global corner_space pin_length
  set tech [[ord::get_db] getTech]
  set length [dbu $pin_length]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    # two pitches keep a pin clear of wide straps and via pads
    set spacing [expr {2 * [$layer getPitch]}]
    set grid [[db_block] findTrackGrid $layer]
    if {$side in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    switch $side {
      west {
        set box [list $edge $low [expr {$edge + $length}] $high]
      }
      east {
        set box [list [expr {$edge - $inset - $length}] $low [expr {$edge - $inset}] $high]
      }
      north {
        set box [list $low [expr {$edge - $inset - $length}] $high [expr {$edge - $inset}]]
      }
      south {
        set box [list $low $edge $high [expr {$edge + $length}]]
      }
    }
    set blocked [supply_boxes $layer_name {*}$box]
    set take 1
    foreach track [lsort -integer -unique $tracks] {
      if {$track < $low + [dbu $corner_space] || $track > $high - [dbu $corner_space] || [reserved_track $layer_name $track]} {
        continue
      }
      if {$side in {west east}} {
        set pin [list [lindex $box 0] [expr {$track - $width / 2}] [lindex $box 2] [expr {$track + $width / 2}]]
      } else {
        set pin [list [expr {$track - $width / 2}] [lindex $box 1] [expr {$track + $width / 2}] [lindex $box 3]]
      }
      set clear 1
      foreach other $blocked {
        if {[lindex $other 0] < [lindex $pin 2] + $spacing && [lindex $pin 0] < [lindex $other 2] + $spacing &&
            [lindex $other 1] < [lindex $pin 3] + $spacing && [lindex $pin 1] < [lindex $other 3] + $spacing} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        set take 1
        continue
      }
      if {$take} {
        lappend slots [list $track $layer_name {*}$pin]
      }
      set take [expr {!$take}]
    }
  }
  return [lsort -integer -index 0 $slots]
}

set signal_ports {}
foreach bterm [[db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set placed_ports {}
foreach {edge settings} $pin_edges {
  lassign [dict get $pin_stretches $edge] side position low high inset
  set groups [dict get $settings groups]
  set members {}
  set total 0
  foreach {group patterns} $groups {
    set list {}
    foreach port $signal_ports {
      if {$port in $placed_ports} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          lappend list $port
          lappend placed_ports $port
          break
        }
      }
    }
    dict set members $group [lsort -command port_order $list]
    incr total [llength $list]
  }
  set slots [stretch_slots $side $position $low $high $inset [dict get $settings layers]]
  if {[llength $slots] < $total} {
    error "$edge edge: [llength $slots] pin slots for $total pins"
  }
  set first 0
  foreach {group patterns} $groups {
    set names [dict get $members $group]
    set share [expr {int(double([llength $names]) * [llength $slots] / $total)}]
    set step [expr {double($share) / max([llength $names], 1)}]
    set index 0
    foreach name $names {
      lassign [lindex $slots [expr {$first + int($index * $step)}]] track layer x0 y0 x1 y1
      place_pin -pin_name $name -layer $layer \
        -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
      incr index
    }
    incr first $share
  }
  puts [format "floorplan: %s edge holds %d pins in %d slots" $edge $total [llength $slots]]
}
set unplaced {}
foreach port $signal_ports {
  if {$port ni $placed_ports} {
    lappend unplaced $port
  }
}
if {[llength $unplaced] > 0} {
  error "ports on no edge: [lrange $unplaced 0 9]"
}

# Numbers that later stages build on stay with the block.
foreach name {die_x die_y notch_x notch_y trunk1_x0 trunk1_x1 trunk1n_x1 trunk2_x0 trunk2_x1 spine_y0 spine_y1 channel_x0 south_channel_x0} {
  odb::dbIntProperty_create [db_block] $name [set $name]
}
foreach row {r0 r1 r2} {
  odb::dbIntProperty_create [db_block] row_y_$row $row_y($row)
}

# floorplan record: outline, trunks and banks
set record [open $report_dir/floorplan.layout.rpt w]
puts $record [format "die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f), %.1f%% of the bounding box" \
  [microns $die_x] [microns $die_y] [microns [expr {$die_x - $notch_x}]] [microns [expr {$die_y - $notch_y}]] \
  [microns $notch_x] [microns $notch_y] [expr {100.0 * ($die_x - $notch_x) * ($die_y - $notch_y) / (double($die_x) * $die_y)}]]
puts $record [format "bank %.3f x %.3f um" [microns $bank_width] [microns $bank_height]]
puts $record [format "T1 x %.3f to %.3f (%.3f um) in row r0, x %.3f to %.3f (%.3f um) north of S1" [microns $trunk1_x0] [microns $trunk1_x1] \
  [microns [expr {$trunk1_x1 - $trunk1_x0}]] [microns $trunk1_x0] [microns $trunk1n_x1] [microns [expr {$trunk1n_x1 - $trunk1_x0}]]]
puts $record [format "T2 x %.3f to %.3f (%.3f um), y 0 to %.3f" [microns $trunk2_x0] [microns $trunk2_x1] \
  [microns [expr {$trunk2_x1 - $trunk2_x0}]] [microns $spine_y0]]
puts $record [format "S1 y %.3f to %.3f (%.3f um), full width" [microns $spine_y0] [microns $spine_y1] [microns [expr {$spine_y1 - $spine_y0}]]]
puts $record [format "notch channel x %.3f to %.3f (%.3f um)" [microns $channel_x0] [microns $notch_x] [microns [expr {$notch_x - $channel_x0}]]]
puts $record [format "south row channel x %.3f to %.3f (%.3f um)" [microns $south_channel_x0] [microns $column_x(c2)] \
  [microns [expr {$column_x(c2) - $south_channel_x0}]]]
foreach {name column row} $bank_slots {
  set inst [[db_block] findInst $name]
  set box [$inst getBBox]
  puts $record [format "%s %s%s at (%.3f, %.3f) to (%.3f, %.3f) %s" $name $column $row \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}
close $record

# Bank floorplan

# core at the starting utilisation, counting padding and SRAMs, or the
# outline frozen in the setup (core_sites x core_rows)
set area [placed_area [rules_padding]]
set needed [expr {[dict get $area cells] + [dict get $area padding] + [dict get $area macros]}]
if {[info exists core_sites]} {
  lassign [fixed_core $core_sites $core_rows $core_margin] core_width core_height
} else {
  lassign [size_core $needed $start_utilisation $core_aspect $core_margin] core_width core_height
}
puts [format "core %.2f x %.2f um for %.0f um2 of cells, %.0f of padding and %.0f of SRAMs" \
  $core_width $core_height [dict get $area cells] [dict get $area padding] [dict get $area macros]]

source $platform/openRoad/make_tracks.tcl
apply_routing_layers
read_rules

# SRAM column on the far edge, pins toward the logic
set srams {}
foreach inst [[db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_pin_layer [pin_layer_of [[lindex $srams 0] getMaster]]
place_macro_column $srams $macro_side [microns [$sram_pin_layer getPitch]]
macro_strip $srams $macro_side $macro_strip

place_pin_groups $pin_groups $pin_side $pin_layers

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

# rails as wide as the cells' supply pins
set rail_pin [lindex [[[find_master $tap_master] findMTerm VDD] getMPins] 0]
set rail_width [microns [[$rail_pin getBBox] dy]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 straps in VDD/VSS pairs
set m5_spacing [expr {$strap_pitch / 2 - $m5_strap_width}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing -pitch $strap_pitch -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the core's M5 straps run on over the SRAMs and reach their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 straps, one VDD and one VSS wire on the free tracks next to a reserved
# track, every strap pitch. Wider M6 would break the wide-wire spacing to
# the reserved tracks, and the grid generator makes no M5-M6 via onto a
# minimum-width M6 strap, so straps, vias and supply pins are drawn here.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m5 [$tech findLayer M5]
set via56 [$tech findVia VIA56]
set m6_width [$m6 getWidth]
set m6_pitch [$m6 getPitch]
set core [[db_block] getCoreArea]
set periods [expr {round($strap_pitch / ($mfg_reserved_period * $mfg_reserved_pitch))}]
set reserved {}
foreach y [lsort -integer -unique [[[db_block] findTrackGrid $m6] getGridY]] {
  if {[reserved_track M6 $y]} {
    lappend reserved $y
  }
}
set count 0
foreach net_name {VDD VSS} track {1 4} {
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
        lappend m5_boxes $box
      }
    }
  }
  foreach y [lrange $reserved 0 end-1] {
    set strap_y [expr {$y + $track * $m6_pitch}]
    set index [lsearch -exact $reserved $y]
    if {$index % $periods != 0 || $strap_y - $m6_width / 2 < [$core yMin] || $strap_y + $m6_width / 2 > [$core yMax]} {
      continue
    }
    set y0 [expr {$strap_y - $m6_width / 2}]
    set y1 [expr {$strap_y + $m6_width / 2}]
    odb::dbSBox_create $wire $m6 [$core xMin] $y0 [$core xMax] $y1 STRIPE
    odb::dbBox_create $pin $m6 [$core xMin] $y0 [$core xMax] $y1
    foreach box $m5_boxes {
      if {[$box yMin] <= $y0 && [$box yMax] >= $y1} {
        odb::dbSBox_create $wire $via56 [expr {([$box xMin] + [$box xMax]) / 2}] $strap_y STRIPE
        incr count
      }
    }
  }
  $pin setPlacementStatus FIRM
}
puts "power: $count M5-M6 vias"

foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    error "supply $net_name is not whole"
  }
}

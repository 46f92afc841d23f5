# Hand-off views of a finished level, one step a run (HANDOFF_STEP)

source flow/lib/setup.tcl

set source_dir $::env(HANDOFF_LEVEL_SOURCE)
set out_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $out_dir $check_dir

# rectangles that make up the die's polygon, one band between two corner heights
proc outline_rects {} {
  set points [[[db_block] getDieAreaPolygon] getPoints]
  set edges [lmap from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {list {*}$from {*}$to}]
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rects {}
  foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x_from y_from x_to y_to
      if {$x_from == $x_to && $middle > min($y_from, $y_to) && $middle < max($y_from, $y_to)} {
        lappend crossings $x_from
      }
    }
    foreach {x0 x1} [lsort -integer $crossings] {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}

# Free strips along the reserved tracks: the wire and its spacing on each
# side, which the level's own shapes keep clear of.
proc reserved_strips {} {
  global mfg_reserved_layer mfg_reserved_pitch mfg_reserved_offset mfg_reserved_width
  set layer [[ord::get_db_tech] findLayer $mfg_reserved_layer]
  set die [[db_block] getDieArea]
  set reach [expr {[dbu $mfg_reserved_width] / 2 + [$layer getSpacing]}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set low [$die yMin]
    set high [$die yMax]
  }
  set pitch [dbu $mfg_reserved_pitch]
  set strips {}
  for {set track [dbu $mfg_reserved_offset]} {$track <= $high} {incr track $pitch} {
    if {$track >= $low && [reserved_track $mfg_reserved_layer $track]} {
      lappend strips [list [expr {$track - $reach}] [expr {$track + $reach}]]
    }
  }
  return $strips
}

# a rectangle less the strips across it, along x or along y
proc cut_rect {rect strips along_x} {
  lassign $rect x0 y0 x1 y1
  if {$along_x} {
    set low $x0
    set high $x1
  } else {
    set low $y0
    set high $y1
  }
  set pieces {}
  set start $low
  foreach strip $strips {
    lassign $strip strip_low strip_high
    if {$strip_high <= $start || $strip_low >= $high} {
      continue
    }
    if {$strip_low > $start} {
      lappend pieces [list $start $strip_low]
    }
    set start $strip_high
  }
  if {$start < $high} {
    lappend pieces [list $start $high]
  }
  return [lmap piece $pieces {
    lassign $piece from to
    expr {$along_x ? [list $from $y0 $to $y1] : [list $x0 $from $x1 $to]}
  }]
}

# Worst slacks and constraint gaps of the loaded design, one line
proc timing_summary {} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  with_output_to_variable gaps {check_setup -no_input_delay -no_output_delay -unconstrained_endpoints}
  set summary {}
  foreach {name text pattern} [list \
      setup $setup {worst slack max (\S+)} \
      hold $hold {worst slack min (\S+)} \
      inputs_without_delay $gaps {(\d+) input ports missing set_input_delay} \
      outputs_without_delay $gaps {(\d+) output ports missing set_output_delay} \
      unconstrained_endpoints $gaps {(\d+) unconstrained endpoints}] {
    set value 0
    regexp $pattern $text -> value
    lappend summary "$name $value"
  }
  return [join $summary ", "]
}

# a level's Liberty view of one mode and corner: LEVEL_CORNER in func, LEVEL_MODE_CORNER otherwise
proc view_name {level mode corner} {
  if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is func or shift, not $mode"
  }
  return [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
}

# Arc sets of a Liberty cell on the scan ports, as the tool reads them
# (report_lib_cell lists the cell's pins, then each arc set as FROM -> TO
# with its role). The verdict fails without an arc on scan_en, on every
# scan_in bit and on every scan_out bit.
proc scan_arcs {cell_name} {
  with_output_to_variable text {report_lib_cell $cell_name}
  set bits {scan_in {} scan_out {}}
  set arcs {scan_en 0 scan_in 0 scan_out 0}
  set bits_with_arcs {scan_in {} scan_out {}}
  set roles {}
  set lines [split $text \n]
  foreach line $lines next [lrange $lines 1 end] {
    if {[regexp {^ (scan_in|scan_out)\[(\d+)\] (input|output)} $line -> port bit]} {
      dict lappend bits $port $bit
    } elseif {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
      foreach pin [list $from $to] {
        if {$pin eq "scan_en"} {
          dict incr arcs scan_en
          lappend roles [string trim $next]
        } elseif {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $pin -> port bit]} {
          dict incr arcs $port
          dict lappend bits_with_arcs $port $bit
        }
      }
    }
  }
  set good [expr {[dict get $arcs scan_en] > 0}]
  set parts [list "scan_en [dict get $arcs scan_en] ([join [lsort -unique $roles] {, }])"]
  foreach port {scan_in scan_out} {
    set all [llength [lsort -unique [dict get $bits $port]]]
    set covered [llength [lsort -unique [dict get $bits_with_arcs $port]]]
    if {$all == 0 || $covered < $all} {
      set good 0
    }
    lappend parts "$port [dict get $arcs $port] on $covered of $all bits"
  }
  return "[expr {$good ? "PASS" : "FAIL"}]\tscan arcs as the layout tool reads them: [join $parts {, }]"
}

switch $step {
  lef {
    read_db $source_dir/6_final.odb
    set lef_file $out_dir/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # The writer blocks each layer over the outline's bounding box. The
    # chip needs the notch and the reserved tracks, so the blockages are
    # drawn again: over the outline's rectangles, stretched where the
    # level's shapes stand past its edge, and on the reserved layer less a
    # strip along each reserved track. Layers above the level's highest
    # supply or pin layer carry no shape of it and are left free.
    read_rules
    set in [open $lef_file]
    set text [read $in]
    close $in
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text obs_range body_range]} {
      error "no blockages in $lef_file"
    }
    set body [string range $text {*}$body_range]
    set obs_layers {}
    set bounds {}
    foreach line [split $body \n] {
      if {[regexp {LAYER (\S+) ;} $line -> name]} {
        lappend obs_layers $name
      } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        if {$bounds eq ""} {
          set bounds $box
        }
        if {$box ne $bounds} {
          error "$lef_file: blockages other than the bounding box on layer [lindex $obs_layers end]"
        }
      }
    }

    set used {}
    foreach net [[db_block] getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            lappend used [$wire getTechLayer]
          }
        }
      }
    }
    foreach bterm [[db_block] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend used [$box getTechLayer]
        }
      }
    }

    set highest [lindex [lsort -integer -index 0 [lmap layer [lsort -unique $used] {list [$layer getNumber] [$layer getName]}]] end]

    set die [[db_block] getDieArea]
    lassign $bounds bound_x0 bound_y0 bound_x1 bound_y1
    set rects {}
    foreach rect [outline_rects] {
      lassign $rect x0 y0 x1 y1
      if {$x0 == [$die xMin]} { set x0 $bound_x0 }
      if {$y0 == [$die yMin]} { set y0 $bound_y0 }
      if {$x1 == [$die xMax]} { set x1 $bound_x1 }
      if {$y1 == [$die yMax]} { set y1 $bound_y1 }
      lappend rects [list $x0 $y0 $x1 $y1]
    }

    set strips [reserved_strips]
    set reserved_vertical [expr {[[[ord::get_db_tech] findLayer $mfg_reserved_layer] getDirection] eq "VERTICAL"}]
    set lines {}
    foreach name $obs_layers {
      set layer [[ord::get_db_tech] findLayer $name]
      if {[$layer getNumber] > [lindex $highest 0]} {
        continue
      }
      set layer_rects $rects
      if {$name eq $mfg_reserved_layer} {
        set layer_rects [concat {*}[lmap rect $rects {cut_rect $rect $strips $reserved_vertical}]]
      }
      lappend lines "    LAYER $name ;"
      foreach rect $layer_rects {
        lappend lines "     RECT  [join [lmap value $rect {format %.3f [microns $value]}]] ;"
      }
    }
    set text [string replace $text {*}$obs_range "\n  OBS\n[join $lines \n]\n  END\n"]
    set out [open $lef_file.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $lef_file.tmp $lef_file
    puts "handoff: $lef_file, [llength $rects] outline rectangles, [llength $strips] reserved $mfg_reserved_layer strips, layers up to [lindex $highest 1]"
  }

  timing {
    # One corner a session: with several loaded, a view takes the slow
    # corner's clock to output at the others. The constraints leave out the
    # port drivers, which the model would count into every arc. The
    # functional mode holds scan_en at 0, so its views have no arc on
    # scan_en; the shift mode's views, LEVEL_shift_CORNER.lib, have its
    # setup and hold checks. Both name the cell after the level.
    set corner $::env(FLOW_CORNER)
    set mode $::env(SIGNOFF_MODE)
    set view [view_name $level $mode $corner]
    read_db $source_dir/6_final.odb
    read_libs [list $corner]
    read_spef $source_dir/final/final.spef
    set ::SDC_VIEWS 1
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_timing_model -corner $corner -library_name $view $out_dir/$view.lib
  }

  sdc {
    # Port budgets count from the register nearest the mean clock arrival,
    # so the constraints are read on the extracted wires and both corners of
    # the flow, as the final stage read them.
    set mode $::env(SIGNOFF_MODE)
    read_db $source_dir/6_final.odb
    read_libs
    read_spef $source_dir/final/final.spef
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    write_sdc $out_dir/${level}_$mode.sdc

    # what the read-back must find again
    set check [open $check_dir/${level}_${mode}_source.txt w]
    puts $check [timing_summary]
    close $check
  }

  read_abstract {
    # The level's LEF beside the kit's, and its Liberty of each corner in one
    # mode: func reads LEVEL_CORNER.lib and writes LEVEL_abstract.txt with
    # the LEF's line, shift reads LEVEL_shift_CORNER.lib and writes
    # LEVEL_shift_abstract.txt, with the scan arcs that the tool finds in
    # each view.
    set mode $::env(SIGNOFF_MODE)
    if {$mode eq "func"} {
      set check [open $check_dir/${level}_abstract.txt w]
    } else {
      set check [open $check_dir/${level}_${mode}_abstract.txt w]
    }
    read_lefs
    read_lef $out_dir/$level.lef
    set master [find_master $level]
    if {$master eq "NULL"} {
      error "$level.lef holds no macro $level"
    }
    set signal_pins {}
    set supply_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_pins
      } else {
        lappend signal_pins [$mterm getName]
      }
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set good [expr {[$master isBlock] && [llength $signal_pins] > 0 && $supply_pins == 2}]
    if {$mode eq "func"} {
      puts $check [format "%s.lef\t%s\tclass %s, %.3f x %.3f um, %d signal and %d supply pins" $level \
        [expr {$good ? "PASS" : "FAIL"}] [$master getType] \
        [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
        [llength $signal_pins] $supply_pins]
    }

    set corners {slow typical fast}
    define_corners {*}$corners
    foreach corner $corners {
      set view [view_name $level $mode $corner]
      read_liberty -corner $corner $out_dir/$view.lib
      set cell [get_lib_cells $view/$level]
      set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
      set missing {}
      foreach name $signal_pins {
        if {$name ni $lib_pins} {
          lappend missing $name
        }
      }
      set good [expr {[llength $missing] == 0 && [llength $lib_pins] == [llength $signal_pins]}]
      puts $check [format "%s.lib\t%s\tcell %s, %d pins, %d LEF pins missing %s" $view \
        [expr {$good ? "PASS" : "FAIL"}] $level [llength $lib_pins] [llength $missing] [lrange $missing 0 4]]
      if {$mode eq "shift"} {
        puts $check [format "%s.lib\t%s" $view [scan_arcs $view/$level]]
      }
    }
    close $check
  }

  read_design {
    # The netlist on the kit's views and the lower level's hand-off views,
    # its parasitics and one mode's constraints, as the chip's timing reads
    # them. The constraints must give the slacks and gaps that the source
    # constraints gave on the database.
    set mode $::env(SIGNOFF_MODE)
    set check [open $check_dir/${level}_$mode.txt w]
    read_lefs
    read_libs
    read_verilog $out_dir/$level.v
    link_design $level
    set instances [llength [get_cells *]]
    puts $check [format "%s.v\t%s\t%d instances, %d ports" $level [expr {$instances > 0 ? "PASS" : "FAIL"}] \
      $instances [llength [get_ports *]]]

    # Drivers without parasitics are allowed only on nets that drive nothing
    read_spef $out_dir/$level.spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare 0
    set loaded {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
        continue
      }
      incr bare
      set net [get_nets -of_objects [get_pins $name]]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] + [llength [get_ports -of_objects $net]] > 0} {
        lappend loaded $name
      }
    }
    puts $check [format "%s.spef\t%s\t%d drivers without parasitics, %d of them with loads %s" $level \
      [expr {[llength $loaded] == 0 ? "PASS" : "FAIL"}] $bare [llength $loaded] [lrange $loaded 0 4]]

    read_sdc $out_dir/${level}_$mode.sdc
    set summary [timing_summary]
    set in [open $check_dir/${level}_${mode}_source.txt]
    set source_summary [string trim [read $in]]
    close $in
    puts $check [format "%s_%s.sdc\t%s\tclocks %s, %s%s" $level $mode \
      [expr {$summary eq $source_summary ? "PASS" : "FAIL"}] [lmap clock [all_clocks] {get_name $clock}] $summary \
      [expr {$summary eq $source_summary ? "" : "; from the source constraints: $source_summary"}]]
    close $check
  }

  default {
    error "unknown hand-off step $step"
  }
}

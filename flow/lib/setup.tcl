# Settings and procedures that every layout stage shares

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set block_dir flow/blocks/$level
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(FLOW_SDC)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# kit files
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lib_dir $platform/lib/NLDM
set vt_tags {LVT L SLVT SL}
set macro_lefs [list $platform/lef/fakeregfile_32x46.lef]
set macro_libs [list $lib_dir/fakeregfile_32x46.lib]

# Hardened blocks below this level, as name:folder pairs: each folder holds
# the block's LEF and one timing view a corner, as the abstract step writes
# them.
set block_views {}
if {[info exists ::env(FLOW_BLOCKS)]} {
  foreach entry $::env(FLOW_BLOCKS) {
    lassign [split $entry :] block_name block_folder
    set block_lef $block_folder/$block_name.lef
    if {![file exists $block_lef]} {
      error "no abstract of $block_name at $block_lef"
    }
    lappend macro_lefs $block_lef
    dict set block_views $block_name $block_folder
  }
}

# Corners: slow for setup, fast and slow for hold. The SRAM has one timing
# view, which serves both.
set corner_tags {slow SS fast FF typical TT}

proc corner_libs {corner} {
  global lib_dir vt_tags corner_tags macro_libs block_views
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt [dict keys $vt_tags] {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  set files [concat $files $macro_libs]
  dict for {block_name block_folder} $block_views {
    set view $block_folder/${block_name}_$corner.lib
    if {![file exists $view]} {
      error "no $corner timing view of $block_name at $view"
    }
    lappend files $view
  }
  return $files
}

proc read_lefs {} {
  global tech_lef platform vt_tags macro_lefs
  read_lef $tech_lef
  foreach tag [dict values $vt_tags] {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_libs {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# wire values of the kit
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# Manufacturability rules written for this level from the kit: padding,
# reserved tracks, clock layers. They need the tracks, so the floorplan
# stage reads them once the die is made.
proc rules_file {} {
  global build_dir
  set rules $build_dir/mfg/rules.tcl
  if {![file exists $rules]} {
    error "no manufacturability rules at $rules"
  }
  return $rules
}

proc read_rules {} {
  uplevel #0 [list source [rules_file]]
}

# the padded masters alone, before the die exists
proc rules_padding {} {
  set in [open [rules_file]]
  set command ""
  set masters {}
  while {[gets $in line] >= 0} {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^set mfg_padding_masters } $command]} {
      set masters [lindex $command 2]
    }
    set command ""
  }
  close $in
  if {[llength $masters] == 0} {
    error "the rules name no padded masters"
  }
  return $masters
}

# Both modes, so that every repair sees the functional paths at both
# corners and the shift and capture paths, whose hold the functional mode
# hides behind scan_en = 0.
proc read_constraints {} {
  global sdc_file
  set ::SIGNOFF_MODE func
  read_sdc -mode func $sdc_file
  set ::SIGNOFF_MODE shift
  read_sdc -mode shift $sdc_file
  if {![info exists ::shift_scenes]} {
    define_scene shift_slow -mode shift -liberty [corner_libs slow]
    define_scene shift_fast -mode shift -liberty [corner_libs fast]
    set ::shift_scenes 1
  }
  foreach mode {func shift} {
    set_mode $mode
    if {[info exists ::max_delay_inputs]} {
      foreach {clock ports} $::max_delay_inputs {
        set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $ports]
      }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    if {[info exists ::flow_max_slew]} {
      set_max_transition $::flow_max_slew [current_design]
    }
  }
  set_scene slow
}

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints find from the arrivals at the time they are read. Read
# without parasitics, they took a register 17 ps late at FF on top_final_3,
# so every stage behind the tree reads them again once its wires are
# estimated or extracted.
proc time_ports {} {
  read_constraints
}

# Cells the layout may add: the first threshold alone, no weak cells, and
# no flop or clock gate of its own.
proc set_layout_cells {} {
  global allowed_vt
  set barred {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(\w+)$} $name -> tag]} {
        continue
      }
      if {$tag ni $allowed_vt || [regexp {^(DFF|SDF|ICG|DHL|DLL|\w*xp\d|\w*x1p)} $name]} {
        lappend barred $name
      }
    }
  }
  set_dont_use $barred
}

proc apply_routing_layers {} {
  global signal_layers
  set_routing_layers -signal $signal_layers
}

# A stage starts from the database of the one before. Behind the clock tree,
# port budgets count from the mean clock arrival at the registers.
proc load_stage {name {tree_built 0}} {
  set ::clock_tree_built $tree_built
  global build_dir block_dir
  read_db $build_dir/$name.odb
  read_libs
  uplevel #0 [list source $block_dir/setup.tcl]
  read_constraints
  set_layout_cells
  set_wire_values
  apply_routing_layers
  read_rules
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# tool-specific steps, where the tool has them
proc flow_hook {name args} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    set ::hook_args $args
    uplevel #0 [list source $hook]
  }
}

# database handles
proc db_block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[db_block] getDbUnitsPerMicron]}]
}

proc find_master {name} {
  return [[ord::get_db] findMaster $name]
}

# whether the track at y (or x) on a layer is one that the rules keep free
proc reserved_track {layer position} {
  global mfg_reserved_layer mfg_reserved_pitch mfg_reserved_offset mfg_reserved_period mfg_reserved_phase
  if {$layer ne $mfg_reserved_layer} {
    return 0
  }
  set index [expr {round(($position - [dbu $mfg_reserved_offset]) / double([dbu $mfg_reserved_pitch]))}]
  return [expr {$index % $mfg_reserved_period == $mfg_reserved_phase}]
}

# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC THREADS VT_LIST RTL..
# Writes OUT_DIR/synth/synth.v with its reports, stages and hints.

lassign $argv level out_dir sdc_file threads vt_list
set rtl_files [lrange $argv 5 end]
set platform $env(PLATFORM_DIR)
set report_dir $out_dir/synth
file mkdir $report_dir
set_thread_count $threads

# slow corner libraries, primary threshold first
set lib_dir $platform/lib/NLDM
set vt_tags {LVT L SLVT SL RVT R}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# hardened blocks below this level, by their slow views
set hard_blocks {}
if {[info exists env(SYNTH_HARD_BLOCKS)]} {
  foreach block $env(SYNTH_HARD_BLOCKS) {
    lappend hard_blocks [lindex [split $block :] 0]
    set view [lindex [split $block :] 1]
    if {$view ne "" && [file exists $view]} {
      read_liberty $view
    }
  }
}

# the SRAM macro comes last, since the first library sets the units
read_liberty $lib_dir/fakeregfile_32x46.lib

# wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# Cells without a scan twin are barred, so that every flop can take an
# SDFH or SDFL in the scan swap. Weak xp and x1p cells are barred for
# congestion, as the kit's own flow does.
set barred {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  TAPCELL* FILLER* DECAP*
}
set_dont_use -quiet $barred

# clock gates from plain enables; test enable tied low until the scan step
set gate_cell ICGx1_ASAP7_75t_[dict get $vt_tags [lindex $vt_list 0]]
set_clock_gating -cells $gate_cell -min_bits 4

# registers as written: same polarity, none joined or dropped as constant
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules kept whole, each place built where it stands with the timing of the
# whole design, so that their cells can be placed by module (the response
# lanes' links beside their banks). The netlist is written flat, with the
# kept modules' paths in their cells' names.
if {[info exists env(SYNTH_KEEP_MODULES)] && [string trim $env(SYNTH_KEEP_MODULES)] ne ""} {
  set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP_MODULES)
}

# one level at a time
set box_options {}
foreach block $hard_blocks {
  lappend box_options -blackbox $block
}
read_rtl -top $level {*}$box_options $rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $report_dir/stages
write_hints $report_dir/hints

write_netlist -flat -paths $report_dir/synth.v
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cell_usage.rpt
report_estimate -path_count 4 > $report_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $report_dir/checks.rpt
report_design_area > $report_dir/area.rpt
write_register_record $report_dir/registers.tsv

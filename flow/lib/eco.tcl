# Final stage: the block's ECO steps, fill, extraction, reports and hand-off views

source flow/lib/setup.tcl
source flow/lib/reports.tcl

load_stage 5_route 1

source $block_dir/eco.tcl

# fill the rows, then join every supply pin
set fill_cells {}
foreach master_name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${master_name}_ASAP7_75t_[lindex $allowed_vt 0]
}
filler_placement $fill_cells
global_connect
check_placement

# A layout with shorts is refused by extraction. The hand-off views are then still written, so that the
# sign-off can report on them, and the stage fails at its end.
set_extraction_rules_file $platform/rcx_patterns.rules
set extracted [expr {![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} extract_message]}]
file mkdir $build_dir/final
if {$extracted} {
  write_spef $build_dir/final/final.spef
  read_spef $build_dir/final/final.spef
  time_ports
} else {
  puts "final: extraction refused the layout: $extract_message"
}
report_stage final

save_stage 6_final
write_def $build_dir/final/final.def
write_verilog $build_dir/final/final.v
write_sdc $build_dir/final/final.sdc
flow_hook gds $build_dir/final/final.gds

if {!$extracted} {
  error "final: no parasitics, since extraction refused the layout; the views were written for the sign-off's report"
}

# Clock tree stage: tree, propagated clocks, setup and hold repair in both modes

source flow/lib/setup.tcl
source flow/lib/reports.tcl

load_stage 3_place

source $block_dir/clock.tcl

# chains in the order of the tree, before hold repair sees their links
source flow/lib/scan.tcl
scan_restitch $scan_chains [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]

# port budgets count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
estimate_parasitics -placement
time_ports

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew > $report_dir/cts.skew.rpt
save_stage 4_cts

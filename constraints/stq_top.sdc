# stq_top timing constraints (ps, fF), mode from SIGNOFF_MODE: func or shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is func or shift, not $mode"
}

# SDC_VIEWS=1 leaves out the port drivers, for the runs that write timing views
set views 0
if {[info exists ::SDC_VIEWS]} {
    set views $::SDC_VIEWS
} elseif {[info exists ::env(SDC_VIEWS)]} {
    set views $::env(SDC_VIEWS)
}

# clocks
if {$mode eq "func"} {
    set core_period 1111
} else {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name rp_clk -period 10000 [get_ports rp_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files inside the banks have a single typical view, used at every corner, so they take a 10%
# derate; it acts where the banks are timed flat with the top
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# scan enable
if {$mode eq "func"} {
    # Functional mode holds scan_en low, so the scan muxes and the clock gates' test enables stay out of the timed paths
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_load 10 [all_outputs]
if {!$views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# port groups
set ld_in [get_ports {ld0_valid ld0_addr ld0_mask ld0_seq ld0_id ld1_valid ld1_addr ld1_mask ld1_seq ld1_id}]
set fwd_out [get_ports {fwd0_valid fwd0_id fwd0_status fwd0_data fwd1_valid fwd1_id fwd1_status fwd1_data}]
set alloc_in [get_ports {alloc_valid alloc_shadow0 alloc_shadow1}]
set alloc_out [get_ports {alloc_ready alloc_idx alloc_seq alloc_gen}]
set sta_in [get_ports {sta0_valid sta0_idx sta0_seq sta0_gen sta0_addr sta0_mask sta0_taint
                       sta1_valid sta1_idx sta1_seq sta1_gen sta1_addr sta1_mask sta1_taint}]
set std_in [get_ports {std0_valid std0_idx std0_seq std0_gen std0_data std0_taint
                       std1_valid std1_idx std1_seq std1_gen std1_data std1_taint}]
set drain_out [get_ports {drain_valid drain_addr drain_mask drain_data drain_perr}]
set south_in [get_ports {br_valid br_res br_kill br_tail_idx br_tail_seq
                         untaint_valid untaint_idx untaint_seq untaint_gen untaint_addr untaint_data
                         commit_valid commit_cnt}]
set ready_out [get_ports {ld0_ready ld1_ready sta0_ready sta1_ready std0_ready std1_ready
                          br_ready untaint_ready commit_ready}]
set rp_in [get_ports {rp_req rp_we rp_addr rp_wdata}]
set rp_out [get_ports {rp_ack rp_rdata}]

# scan ports: chain 26, the top's own rp_clk chain, shifts on rp_clk and the other 26 on clk
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 26} {incr chain} {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_rp_in [get_ports {scan_in[26]}]
set scan_rp_out [get_ports {scan_out[26]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set regport [at_mean_arrival rp_clk]

if {$mode eq "func"} {
    # load search and forward response, west edge
    set_input_delay {*}$core -max 445 $ld_in
    set_input_delay {*}$core -min 0 $ld_in
    set_output_delay {*}$core -max 500 $fwd_out
    set_output_delay {*}$core -min 0 $fwd_out

    # allocation, store address and store data, notch edges
    set_input_delay {*}$core -max 390 [concat $alloc_in $sta_in $std_in]
    set_input_delay {*}$core -min 0 [concat $alloc_in $sta_in $std_in]
    set_output_delay {*}$core -max 500 $alloc_out
    set_output_delay {*}$core -min 0 $alloc_out

    # drain and its credit, north edge of the west arm
    set_output_delay {*}$core -max 500 $drain_out
    set_output_delay {*}$core -min 0 $drain_out
    set_input_delay {*}$core -max 500 [get_ports drain_credit]
    set_input_delay {*}$core -min 0 [get_ports drain_credit]

    # branch, untaint and commit, south edge
    set_input_delay {*}$core -max 610 $south_in
    set_input_delay {*}$core -min 0 $south_in

    # readies
    set_output_delay {*}$core -max 500 $ready_out
    set_output_delay {*}$core -min 0 $ready_out

    # scan ports, idle in this mode
    set_input_delay {*}$core -max 500 $scan_core_in
    set_input_delay {*}$core -min 0 $scan_core_in
    set_output_delay {*}$core -max 500 $scan_core_out
    set_output_delay {*}$core -min 0 $scan_core_out
    set_input_delay {*}$regport -max 500 $scan_rp_in
    set_input_delay {*}$regport -min 0 $scan_rp_in
    set_output_delay {*}$regport -max 500 $scan_rp_out
    set_output_delay {*}$regport -min 0 $scan_rp_out
} else {
    # shift at 100 MHz: every port 4 ns
    set core_in [concat $ld_in $alloc_in $sta_in $std_in $south_in [get_ports drain_credit] $scan_core_in]
    set core_out [concat $fwd_out $alloc_out $drain_out $ready_out $scan_core_out]
    set_input_delay {*}$core -max 4000 $core_in
    set_input_delay {*}$core -min 0 $core_in
    set_output_delay {*}$core -max 4000 $core_out
    set_output_delay {*}$core -min 0 $core_out
    set_input_delay {*}$regport -max 4000 $scan_rp_in
    set_input_delay {*}$regport -min 0 $scan_rp_in
    set_output_delay {*}$regport -max 4000 $scan_rp_out
    set_output_delay {*}$regport -min 0 $scan_rp_out

    # scan_en reaches the scan flops and clock gates of both clocks
    set_input_delay {*}$core -max 4000 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_input_delay {*}$regport -max 4000 [get_ports scan_en] -add_delay
    set_input_delay {*}$regport -min 0 [get_ports scan_en] -add_delay
}

# register port outputs, rp_clk
set_output_delay {*}$regport -max 4000 $rp_out
set_output_delay {*}$regport -min 0 $rp_out

# crossings
# The request, write enable, address and write data go straight into core-clock registers and are only read
# while the synchronised request is high, so they carry no rp_clk budget; a bound keeps their wires short
set_max_delay 1111 -ignore_clock_latency -from $rp_in
set_false_path -hold -from $rp_in

# The held read data and the acknowledge level cross from clk into rp_clk registers, where the read data are
# captured only once the acknowledge has passed its synchroniser; one core period bounds the skew between bits.
# In func the bound names the clocks, because a register list keeps synthesis (which reads func) from gating
# them. In shift it names the registers, so that scan_en, which has a clk-relative budget too, is not held to it.
if {$mode eq "func"} {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
} else {
    set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock rp_clk]
    set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock rp_clk]
}

# rst_n is asynchronous to both clocks and meets only the first stage of each reset synchroniser
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

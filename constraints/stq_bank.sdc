# stq_bank timing constraints (ps, fF), mode from SIGNOFF_MODE: func or shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is func or shift, not $mode"
}

# SDC_VIEWS=1 leaves out the port drivers and frees scan_en, for the runs that write the timing views
set views 0
if {[info exists ::SDC_VIEWS]} {
    set views $::SDC_VIEWS
} elseif {[info exists ::env(SDC_VIEWS)]} {
    set views $::env(SDC_VIEWS)
}

# clock
if {$mode eq "func"} {
    set core_period 1111
} else {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a single typical view, used at every corner, so they take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# scan enable
if {$mode eq "func" && !$views} {
    # Functional mode holds scan_en low, so the scan muxes and the clock gates' test enables stay out of the timed paths
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_load 10 [all_outputs]
if {!$views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# port groups
set broadcast_in [get_ports {br_valid br_kill br_res rd_valid rd_owner rd_slot rel_we rel_slot rst_n}]
set registered_in [get_ports {alloc_we0 alloc_we1 alloc0_slot alloc1_slot alloc0_seq alloc1_seq alloc_gen
                              alloc0_shadow alloc1_shadow
                              sta_we0 sta_we1 sta0_slot sta1_slot sta0_seq sta1_seq sta0_gen sta1_gen
                              sta0_addr sta1_addr sta0_mask sta1_mask sta0_taint sta1_taint
                              std_sel0 std_sel1 std0_slot std1_slot std0_seq std1_seq std0_gen std1_gen
                              std0_data std1_data std0_taint std1_taint std_perr_inject
                              untaint_we untaint_slot untaint_seq untaint_gen untaint_addr untaint_data
                              ld0_valid ld1_valid ld0_line ld1_line ld0_mask ld1_mask ld0_seq ld1_seq}]
set result_out [get_ports {srch0_hit srch1_hit srch0_slot srch1_slot srch0_seq srch1_seq srch0_block srch1_block
                           resp_valid resp_owner resp_data resp_perr resp_perr_group resp_slot resp_addr resp_mask
                           drain_rdy}]
set scan_in [get_ports scan_in]
set scan_out [get_ports scan_out]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Earliest arrival that the top guarantees at a broadcast input, from the bank's mean register clock at the
# fast corner (timing constraints document, "Hold budgets"): a top register's clock to output (25.5 ps for
# SDFHx1, early derate included) and the three node buffers of its planned tree (8 ps each), less the 20 ps
# that the top's clock plan allows between its registers and a bank's and the 16.5 ps of early derate on the
# top register's clock (5% of about 330 ps): 13 ps, taken as 12. A bank's own wires (its enables, read grant,
# release enable, reset and injection mask) have no tree and keep 0. The top's own sign-off holds these
# through this view's hold arcs, and flat timing across the hierarchy proves them.
set hold_broadcast 12
set own_in [get_ports {rd_valid rd_owner rd_slot rel_we rst_n alloc_we0 alloc_we1 sta_we0 sta_we1 std_sel0 std_sel1
                       std_perr_inject untaint_we}]
set broadcast_hold_in [get_ports {br_valid br_kill br_res rel_slot
                                  alloc0_slot alloc1_slot alloc0_seq alloc1_seq alloc_gen alloc0_shadow alloc1_shadow
                                  sta0_slot sta1_slot sta0_seq sta1_seq sta0_gen sta1_gen
                                  sta0_addr sta1_addr sta0_mask sta1_mask sta0_taint sta1_taint
                                  std0_slot std1_slot std0_seq std1_seq std0_gen std1_gen
                                  std0_data std1_data std0_taint std1_taint
                                  untaint_slot untaint_seq untaint_gen untaint_addr untaint_data
                                  ld0_valid ld1_valid ld0_line ld1_line ld0_mask ld1_mask ld0_seq ld1_seq}]

if {$mode eq "func"} {
    # Branch broadcast, read grant, release and reset act on the entries and the SRAM pins in the cycle they
    # arrive; the top spends about 450 ps reaching the farthest bank from its hub registers
    set_input_delay {*}$core -max 450 $broadcast_in

    # allocation, store writes, untaint and search keys, registered at the bank's edge
    set_input_delay {*}$core -max 650 $registered_in

    # earliest arrivals: 0 on a bank's own wires, the broadcast budget on the rest
    set_input_delay {*}$core -min 0 $own_in
    set_input_delay {*}$core -min $hold_broadcast $broadcast_hold_in

    # search results, read response and drain-ready vector, all from bank flops
    set_output_delay {*}$core -max 750 $result_out
    set_output_delay {*}$core -min 0 $result_out

    # scan ports
    set_input_delay {*}$core -max 650 $scan_in
    set_input_delay {*}$core -min 0 $scan_in
    set_output_delay {*}$core -max 750 $scan_out
    set_output_delay {*}$core -min 0 $scan_out
    if {$views} {
        set_input_delay {*}$core -max 650 [get_ports scan_en]
        set_input_delay {*}$core -min 0 [get_ports scan_en]
    }
} else {
    # shift at 100 MHz: every port 4 ns; the top's registers drive the broadcast and registered inputs in
    # this mode too, on the same tree, so they keep their earliest arrival
    set every_in [concat $broadcast_in $registered_in $scan_in [get_ports scan_en]]
    set every_out [concat $result_out $scan_out]
    set_input_delay {*}$core -max 4000 $every_in
    set_input_delay {*}$core -min 0 [concat $scan_in [get_ports scan_en] $own_in]
    set_input_delay {*}$core -min $hold_broadcast $broadcast_hold_in
    set_output_delay {*}$core -max 4000 $every_out
    set_output_delay {*}$core -min 0 $every_out
}

# Top level settings

# Floorplan: the bank outline sets the grid. Trunk T1 runs the full height
# between bank columns c0 and c1, trunk T2 runs up the south arm between c2
# and c3, and spine S1 runs west to east between row r0 and the notch.
# Widths come from the wire budget in the floorplan document. T1 is
# trunk1_width wide in row r0 and trunk1_north_width north of the spine,
# where it carries fewer wires; the notch's west edge follows the latter.
set trunk1_width 88.0
# (At 52 um the well taps of T1's northern rows fell under the blockages in
# front of the banks' pin edges, trial e1; 56 um leaves them room.)
set trunk1_north_width 56.0
set trunk2_width 68.0
# The spine keeps release 1.1's 72 um (79.92 um drawn; notch 29.3%, arrangement
# e3). At 63 um (e2) the spans from the spine's middle node to T1's junction
# routed with detours through the hub and read up to 488 ps after repair in
# both release runs of that outline; on e3's placement the global route read
# 208 tree spans over 240 ps against 576.
set spine_height 72.0
set notch_channel 10.0

# Banks by column and row. Copies west of their trunk are mirrored (MY) so
# that every bank's pin edge faces its trunk.
set bank_slots {
  u_bank0 c0 r0
  u_bank1 c1 r0
  u_bank2 c2 r0
  u_bank3 c3 r0
  u_bank4 c0 r1
  u_bank5 c1 r1
  u_bank6 c0 r2
  u_bank7 c1 r2
}
set bank_orient {c0 MY c1 R0 c2 MY c3 R0}
set macro_halo 0.54
set pin_strip_width 5.0
# half the side of the square kept free of cells round each inner corner
# where a trunk meets the spine
set corner_keepout 14.0
# Broadcast trees (floorplan document, "Broadcast repeaters"): a root
# beside the register, node buffers at T1's junction with the spine, at
# T2's head, halfway along the spine and in front of each pair of banks.
# The root drives up to 250 um of M4 to M7 to two nodes, T1's junction
# two spans of up to 140 um each (about 45 fF), and the spine repeater a
# span of about 130 um to a BUFx12f: BUFx12f, 36 ps at 46 fF at the slow
# corner. (A BUFx6f spine repeater left 355 ps of slew at T1's junction in
# the sign-off's timing of a trial build, against the cells' 320 ps.) A trunk node drives up to 140 um (about 25 fF) and the
# next node or stubs: BUFx6f, 35 ps at 23 fF. A pair node drives two 44 um
# stubs across its trunk (about 17 fF): BUFx4f, 38 ps.
set broadcast_root_cell BUFx12f_ASAP7_75t_L
set broadcast_junction_cell BUFx12f_ASAP7_75t_L
set broadcast_trunk_cell BUFx6f_ASAP7_75t_L
set broadcast_pair_cell BUFx4f_ASAP7_75t_L
# Nodes are spread over their boxes, broadcast_node_row a row every
# broadcast_node_pitch um, inset from the trunks' and spine's edges; the
# spine repeaters over a box broadcast_spine_spread um wide
set broadcast_node_inset 6.0
set broadcast_node_row 24
set broadcast_node_pitch 1.08
set broadcast_spine_spread 30.0
# A span between planned nodes longer than this (um) gets a repeater half
# way (floorplan document, "Broadcast repeaters")
set broadcast_max_span 110.0
# cells that hold their places through global placement and are legalised
# with the rest
set place_held_cells bcast_*

# Pins by edge, each group in order along its stretch. A bank's scan
# chains (3b to 3b+2) leave at the die's edge nearest the bank: those of
# rows r1 and r2 north, those of T2's banks south under T2. The top's chain
# 25 ends in the east, so its output leaves under T2 too. Stretches on the
# notch's edges stay clear of the die's outline by pin_inset, since the
# router takes the notch for an obstruction.
set pin_inset 0.2
set pin_length 0.4
set corner_space 2.0
set notch_west_pin_reach 40.0
set notch_south_pin_reach 120.0
set pin_edges {
  west {
    layers {M4 M6}
    groups {
      lane0 {ld0_* fwd0_*}
      lane1 {ld1_* fwd1_*}
    }
  }
  notch_west {
    layers {M4 M6}
    groups {
      alloc {alloc_*}
      sta0 {sta0_*}
      sta1 {sta1_*}
    }
  }
  notch_south {
    layers {M5 M7}
    groups {
      std0_data {std0_data*}
      control {std0_* std1_valid std1_ready std1_idx* std1_seq* std1_gen* std1_taint}
      std1_data {std1_data*}
    }
  }
  north {
    layers {M5 M7}
    groups {
      drain {drain_*}
      scan_r1r2 {{scan_*\[1[2-9]\]} {scan_*\[2[0-3]\]}}
    }
  }
  south_t2 {
    layers {M5 M7}
    groups {
      scan_c2c3 {{scan_*\[[6-9]\]} {scan_*\[1[01]\]} {scan_out\[25\]}}
    }
  }
  south {
    layers {M5 M7}
    groups {
      regport {rp_*}
      scan {scan_*}
      clocks {rst_n clk}
      branch {br_*}
      untaint {untaint_*}
      commit {commit_*}
    }
  }
}

# Registers of the top's own units near the pins and trunk ends they serve
# (placement regions by name). The hub's region runs east along S1 up to the
# notch corner's region, toward the middle of the banks' search outputs.
set register_regions {
  spine_west {u_ldin.* u_merge.fwd* u_merge.lane*}
  trunk1_middle {u_merge.drain*}
  notch_south {u_wr.std*}
  notch_corner {u_wr.sta* u_alloc.alloc* u_alloc.lane_slot* u_alloc.lane_seq* u_alloc.occupancy*}
  hub {u_sel.* u_bcast.* u_drain.* u_merge.perr* u_wr.* u_regs.credit_limit* u_regs.inject_mask* u_alloc.lane_we* u_alloc.lane_shadow*}
  trunk1_south {u_regs.* u_rst.*}
}
# The hub's registers leave the spine's lowest rows over T1 to the south
# row's lane merge and the wires that turn there.
set hub_floor_height 24.0
set spine_west_length 40.0
# the drain registers where the drain lane's chains meet, between the
# lane links of rows r1 and r2
set trunk1_middle_width 36.0
set trunk1_middle_height 30.0
# The store-data registers fill a band of the spine under the notch, not
# its top rows alone, so that their 568 broadcasts to the west arm spread
# over the spine's height on their way to T1.
set notch_south_depth 40.0
set notch_corner_size 40.0
set trunk1_south_depth 60.0

# Power grid: M1/M2 rails; M5 and M6 straps over the top's own rows; M7
# straps on free tracks between the reserved ones; M8 and M9 over
# everything. M5 and M6 pairs repeat on a whole number of track pitches, so
# both nets sit on tracks. The floorplan lays the grid and its taps itself.
set own_power_grid 1
set m5_strap_width 0.12
set m5_strap_pitch 10.56
set m6_strap_width 0.16
set m6_strap_pitch 10.88
set m7_strap_period 8
set m8_strap_width 1.6
set m8_strap_pitch 6.4
set m9_strap_width 1.6
set m9_strap_pitch 6.4

# taps at most 25 um apart, within sign-off's 30; no row piece shorter than
# 14 um, and no stack of rows lower than 10 um
set tap_distance 25
set row_min_width 14.0
set row_min_height 10.0

# The register port's inputs and rst_n carry only a max delay in the
# constraints, from a port without an input delay, which leaves the timer
# here no path. The flow gives them an input delay of 0 on the clocks that
# they reach, so that placement and repair keep those paths within the bound.
set max_delay_inputs {
  clk {rp_req rp_we rp_addr* rp_wdata* rst_n}
  rp_clk {rst_n}
}

# placement and routing; buffers more than stray_distance um outside their
# nets' pins go back to their driver before legalisation
set place_density 0.35
set stray_distance 20.0
set place_routability 0
# setup repair at placement, on the clocks the tree will give
set place_repair_timing 1

# Global routing puts the access of a few of u_bank5's search pins, next to
# the hub, into the gcell inside the bank, behind an edge without capacity;
# up to this many such edges go on to the detailed router.
set route_overflow_limit 8
set signal_layers M2-M7

# The top's own chains are 24 to 26: two on clk, one on rp_clk. The banks'
# chains pass through the top from port to bank and back.
set scan_chains 3
set scan_first_chain 24
set scan_chain_clocks {clk clk rp_clk}
set scan_column_width 8.64

# threshold voltages the layout may use: LVT alone to start
set allowed_vt {L}

# clock trunk and taps (clock.tcl), tree and repair margins in ps
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_foot_height 3.0
set clock_pad_cell BUFx2_ASAP7_75t_L
# a BUFx2 pad's delay in the taps' blend of the corners (about 18 ps at
# the slow corner and 10 ps at the fast one), the first round's guess
set clock_pad_step 13.0
set clock_max_skew 40
set clock_cluster_size 20
# the register trunk's buffers stand this far (um, in x and y) beside the
# bank trunk's
set clock_register_trunk_offset 4.0
# a tap's gates are padded to their latest below Q3 + fence x IQR
set clock_gate_fence 1.5
# weight of the fast corner against the slow one in the taps' balance
set clock_fast_weight 2.0
# The final stage's balance of the bank taps on extracted wires
# (flow/lib/clock_offsets.tcl): the flow's corners with the timing views'
# tags and the bounds of flat timing's offsets (SS 40 ps, FF 20 ps), the
# most pads a tap may get, and the least share of a bound that a pad must
# win.
set clock_offset_corners {slow {tag slow bound 40} fast {tag fast bound 20}}
set clock_offset_max_pads 3
set clock_offset_gain 0.25
# Setup slack that the repairs keep, in ps. The repairs size and rebuffer
# for area where a path has slack beyond this margin, so the top's setup
# ends near it: on release 1.2 (margin 10) the final stage's design repair
# took every one of its eight worst paths from 100 to 308 ps on the
# route's extracted wires to 7 to 13 ps (u_bank3/resp_owner[1] to
# u_merge.drain_data[91] from +180.8 to +11.8 ps, its BUFx16f and BUFx12f
# repeaters made BUFx2 with slew buffers behind them); sign-off +11.4 ps.
# The target is +25 ps at SS, and the splits after the final repair cost
# about 4 ps. At 30, trial build h_setup (release 1.2's placement, clock
# to final stage at 4 threads) ended at +33.6 ps with 3,288 fewer cells.
set setup_margin 30
set hold_margin 5

# Slew limit of the layout stages in ps, 20 ps under the cells' own 320:
# one pin that the flow left within the limit read 340 ps at sign-off
# (top_final_3, behind a long detour from a BUFx12f).
set flow_max_slew 300

# Tree spans whose load slew reads over this (ps) on the global route's
# wires are split at the route stage, where the new buffers are routed with
# the rest.
set route_span_slew 240
# buffer of the final stage's last slew rounds on nets other than the
# broadcast trees' spans
set final_slew_cell BUFx6f_ASAP7_75t_L

# Spare groups (flow/lib/spares.tcl; floorplan document, "Spare cells") are
# placed only where spare_pitch is set. This layout has none: the settings
# below are kept, commented out, for the release that takes spares up again.
# 50 um grid over the die, on the rows it meets, and a 28 um grid over the
# regions of the control logic where late changes land: the hub (the
# select u_sel and the drain sequencer u_drain), the notch corner (the
# allocation and commit pointers of u_alloc) and T1's south end (the
# register port u_regs). The data lanes get the base grid only.
# set spare_pitch {50.0 50.0}
# set spare_dense {hub notch_corner trunk1_south}
# set spare_dense_pitch {28.0 28.0}
# set spare_min_gap 12.0

# Bank partition settings

# floorplan: portrait core, SRAM column on the east edge
set start_utilisation 0.48
set core_aspect 1.5
set core_margin 1.08
# The outline is frozen at the RTL freeze's (sign-off goal die_area_um2, at
# most 9,500 um2): a core of 1,440 sites by 432 rows, 77.76 x 116.64 um
# (1.500), in a 79.92 x 118.80 um die. The netlist takes 48.0% of it; sized
# from the netlist at 48% it would grow by a site and a row.
set core_sites 1440
set core_rows 432
set macro_side east
set macro_strip 5.4
set macro_halo 0.54

# Signal pins on the west edge on M4 and M6, in data-flow order from south to
# north. Mirrored copies of the bank put them on the east edge.
set pin_side west
set pin_layers {M4 M6}
set pin_groups {
  search  {ld0_* ld1_* srch0_* srch1_*}
  writes  {alloc* br_* sta_we* sta0_* sta1_* std_* std0_* std1_* untaint_* rel_*}
  control {clk rst_n scan_en}
  read    {rd_* resp_*}
  drain   {drain_rdy* scan_in* scan_out*}
}

# power grid: M1/M2 rails, M5/M6 straps, supply pins on M6
# M5 pairs at most strap_pitch apart
set strap_pitch 2.56
set m5_strap_width 0.12
set m5_pair_gap 0.072
set m5_edge_margin 0.2

# M6 pairs in every eighth gap between reserved tracks
set m6_pair_period 8

# straps over the register files
set sram_strap_width 0.312
set sram_strap_pitch 0.768
set sram_strap_pairs 6

# V4 and V5 cut spacing of the kit
set via_cut_space 0.034

# taps at most 25 um apart, within sign-off's 30
set tap_distance 25

# The outputs drive the top's wires to the response lanes, tens of um: a BUFx6f at each (35 ps at 23 fF at the
# slow corner, against 45 ps for a BUFx4f and twice that for a BUFx2), so that the top does not rebuffer them
# for slew
set output_port_buffer_cell BUFx6f_ASAP7_75t_L

# Timing-driven placement keeps none of the buffers and sizes it tries; the
# repair after placement buffers what the placed netlist needs.
set place_keep_resize 0

# placement and routing
set place_density 0.62
set signal_layers M2-M6
set scan_chains 3
set scan_column_width 4.32

# threshold voltages the layout may use: LVT alone to start
set allowed_vt {L}

# clock tree and repair margins, in ps
set clock_max_skew 30
set clock_cluster_size 20
set setup_margin 10
set hold_margin 12

# Spare groups (flow/lib/spares.tcl; floorplan document, "Spare cells") are
# placed only where spare_pitch is set. This layout has none: the settings
# below are kept, commented out, for the release that takes spares up again.
# grid of 4 x 4 over the core, about 17.6 x 29.2 um, and a denser one over
# the middle of the bank, where the entry control (u_entries) and the
# search (u_cam) placed most of their cells in release 1.2 (x 17 to 57 um,
# y 15 to 95 um); the register-file column on the east edge and the data
# lanes' strip on the west (u_data, x 3 to 15 um) get the base grid only.
# set spare_pitch {17.6 29.16}
# set spare_dense {{17.0 15.0 57.0 95.0}}
# set spare_dense_pitch {20.0 26.7}
# set spare_min_gap 8.0

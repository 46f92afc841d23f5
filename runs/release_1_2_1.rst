============================
Release 1.2.1 of Greisen-STQ
============================

Release 1.2.1 is commit cfc6848. A fresh clone of that commit with an empty build folder, beside the locked
limits, ran ``make release`` (eight threads) from 17:05: both levels from RTL to GDS, then ``make signoff`` (the
sign-off of each level with ``--record``, the rule checker, the floorplan checker and every project check).
The layout stages ended at 18:04; the project checks of ``make signoff`` were also run side by side with its sign-off runs on the same build (the commands of the Makefile's signoff target, bar ``ir-sum``, in their order), so that they ended before the session did. The release bars' runs and ``make handoff`` had not started when this record was written. Later, on the same build, ``make cell-breakdown`` ran (section Cells and power); its scripts and make rules are those of cfc6848. runs/signoff.csv holds this run's ``--record`` rows.

Against release 1.2 (commit b4c4576, runs/release_1_2.rst):

- RTL: the bank's search no longer compares a tainted store address (``rtl/bank_cam.sv``); such a store blocks every
  younger load until its untaint lands. The reset registers' comment says where they stand.
- Bench: the reference model and the top bench are the specification's, with the case ``taint_address_hidden``. On
  release 1.2's RTL, ``signoff run signoff/stq_top.toml --only bench`` failed 7 of its 16 items (the random, kill,
  writes, taint, full, reset and bank runs, each on a MISS or HIT where the model wanted WAIT); on this RTL it passes
  16 of 16. The bank's bench runs add the bank test: on the bank's draw of this RTL, two mutants of the age matrix's
  update (102 and 105, ``rtl/bank_cam.sv`` line 61) survived the eleven runs and are caught with it.
- Bank layout: the outline frozen at 1,440 sites by 432 rows (die 79.92 x 118.80 um). The first run of this release
  (commit ecc4eae, sized from the netlist) grew the die to 9,522.5 um2 and failed the goal die_area_um2 (at most
  9,500) in the bank's sign-off; its other 27 checks passed. Its top, on that larger bank, failed the goal
  die_area_um2 as well (213,260 um2 against at most 213,200) and the levels check on the bank's verdict, with its other
  27 checks passing (setup +31.8 ps, hold +11.2 ps). That run was stopped after the two sign-offs.
- Top layout: planned repeaters on tree spans over 110 um (trials in runs/release_1_2_1_trials.rst), no spare cells,
  and the flow changes found on release 1.2's build (setup margin 30 ps, rows cut round T1's corners ending at a
  strap, late register taps giving back pads; runs/release_1_3_trials.rst).

Verdicts
========

::

    make signoff, bank: SIGNOFF PASS stq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff, top:  SIGNOFF PASS stq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
==============

::

    rule checker, bank    MFG PASS: 0 padding, 0 reserved-track, 0 clock-layer (14,185 padded cells, 25,513 M6 shapes, 619 clock nets)
    rule checker, top     MFG PASS: 0 padding, 0 reserved-track, 0 clock-layer (6,865 padded cells, 113,776 M7 shapes, 759 clock nets)
    floorplan checker     13 of 13 at each level; bank core 77.76 x 116.64 um, 48.0%; top notch 29.3%, channels at most 9.94 um
    scan flush            SCAN FLUSH PASS: 3 chains (bank), 27 chains (top)
    four-state reset      XCHECK PASS at both levels, RTL and synthesised netlist
    paired equivalence    PASS at both levels (EQUIVALENT, registers paired one to one)
    flat timing           PASS: setup +38.4 ps (SS), hold +11.0 ps (FF), +15.5 (TT), +21.7 (SS); skew 69.7 / 46.4 / 38.2 ps;
                          offsets of the top's mean against the banks +20.4 to +30.6 ps (SS, bound 40), +3.8 to +15.0
                          (TT, bound 30), -8.4 to +9.9 (FF, bound 20)
    SLVT share            PASS, 0% (24,439 cells a bank, 58,301 at the top)
    proofs                proofs: PASS (0 failed), 7 of 7; bad inputs: PASS (9 runs, 0 errors)
    IR sum                IR SUM PASS: 2.559% VDD, 2.316% VSS (bank 0.210% / 0.180%, top 2.349% / 2.136%), make ir-sum on both reports

Main figures
============

- Bank (sign-off): setup +80.4 ps (SS), hold +9.8 ps (FF), +14.0 ps (SS); worst slew 244.4 ps; power 43.81 mW at
  TT on the workload; 19,429 synthesised cells; die 9,494.5 um2.
- Top (sign-off timing reports): setup +36.1 ps (SS), hold +11.0 ps (FF), +15.7 ps (SS); worst slew 262.8 ps
  (``bcast_p4598/A``, SS); 14,763 synthesised cells; power of the whole block 389.29 mW at TT on the workload.
- Bench (both sign-offs): 1000 drains and 2000 searches a kcycle, forwarding latency 8 cycles.
- Mutants: the top's survivors are 14, 99 and 109, the bank's 21 and 97 (doc/surviving_mutants.rst).

IR drop at the phases of the bump grid
======================================

Trial G (the same flow, bank one site and one row larger), 12 of 16 phases of ``make ir-phase`` (the four with x =
4.5 um were stopped): VDD 2.278 to 2.342%, VSS 2.491 to 2.579% with G's bank added. On this build, the two phases
worst on G for each rail, by ``scripts/ir_phase.py --origins`` (the ir check run alone; at the committed origin it read the top's VDD 2.055% where the whole sign-off read 2.349%)::

    phase (VSS origin, um)    bumps VDD/VSS   top VDD   top VSS   sum VDD   sum VSS
    x017.0_y009.0                 52/65        2.055%    2.129%    2.264%    2.309%
    x017.0_y021.5                 47/65        2.059%    2.129%    2.268%    2.309%
    x029.5_y034.0                 56/52        2.113%    2.062%    2.322%    2.242%
    x042.0_y034.0                 65/52        2.118%    2.082%    2.327%    2.262%
    bank (added to each phase): VDD 0.210%, VSS 0.180%
    worst VDD: 2.327% at x042.0_y034.0 (top 2.118%), within the 3% limit, margin +0.673%
    worst VSS: 2.309% at x017.0_y021.5 (top 2.129%), within the 3% limit, margin +0.691%
    IR PHASE PASS: every rail within 3% at every phase

Worst paths
===========

Bank, worst setup path at SS (func)::

    Startpoint: alloc_we0 (input port clocked by clk)
    Endpoint: u_entries.alloc_pending$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
         1    1.2655    0.0127    0.0040    0.0040 ^ clk (in)
         1    9.0983    0.0434    0.0326    0.0366 ^ clkbuf_0_clk/Y (BUFx3_ASAP7_75t_L)
         3   14.0424    0.0255    0.0464    0.0830 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        14   50.3249    0.0445    0.0442    0.1272 ^ clkbuf_2_0__f_clk/Y (BUFx24_ASAP7_75t_L)
        ... 10 lines left out ...
         1    0.6332    0.0172    0.0442    1.1287 v _29014_/Y (OR4x1_ASAP7_75t_L)
         1    0.6412    0.0135    0.0114    1.1401 ^ _29015_/Y (INVx1_ASAP7_75t_L)
         1    0.5984    0.0171    0.0288    1.1689 ^ _29016_/Y (OA211x2_ASAP7_75t_L)
                        0.0171    0.0000    1.1690 ^ u_entries.alloc_pending$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            1.1690   data arrival time
                                            0.0804   slack (MET)

Bank, worst hold path at FF (func)::

    Startpoint: ld0_line[4] (input port clocked by clk)
    Endpoint: u_cam.g_lane[0].key_line[4]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
         1    1.2423    0.0062    0.0018    0.0018 ^ clk (in)
         1    9.0432    0.0210    0.0140    0.0158 ^ clkbuf_0_clk/Y (BUFx3_ASAP7_75t_L)
         3   13.7221    0.0136    0.0240    0.0398 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        14   50.0939    0.0266    0.0231    0.0629 ^ clkbuf_2_0__f_clk/Y (BUFx24_ASAP7_75t_L)
        ... 4 lines left out ...
                                  0.0120    0.1268 v input external delay
         1    0.7740    0.0048    0.0011    0.1279 v ld0_line[4] (in)
         3   12.8801    0.0366    0.0163    0.1441 v input6688/Y (BUFx2_ASAP7_75t_L)
                        0.0519    0.0123    0.1564 v u_cam.g_lane[0].key_line[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.1564   data arrival time
                                            0.0098   slack (MET)

Top, worst setup path at SS (func)::

    Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_merge.drain_addr[4]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
         1   11.9939    0.0797    0.0381    0.0381 ^ clk (in)
         2   28.5314    0.0345    0.0413    0.0794 ^ clk_trunk_foot48260/Y (BUFx16f_ASAP7_75t_L)
         3   59.5799    0.0594    0.0555    0.1349 ^ clk_trunk_hub48256/Y (BUFx16f_ASAP7_75t_L)
         1   20.7968    0.0301    0.0812    0.2161 ^ clk_trunk_east48253/Y (BUFx16f_ASAP7_75t_L)
         1   15.0915    0.0217    0.0509    0.2670 ^ clk_trunk_t248252/Y (BUFx16f_ASAP7_75t_L)
         2   12.1152    0.0203    0.0396    0.3066 ^ clk_tap_t2_south48239/Y (BUFx12f_ASAP7_75t_L)
        ... 16 lines left out ...
         1    6.3759    0.0221    0.0471    1.3660 ^ remap54914/Y (OR2x6_ASAP7_75t_L)
         1    5.6034    0.0731    0.0495    1.4156 ^ remap52392/Y (AO21x1_ASAP7_75t_L)
         1    8.6429    0.0591    0.0548    1.4704 ^ load_slew156580/Y (BUFx2_ASAP7_75t_L)
         1    0.7315    0.0126    0.0378    1.5082 ^ _20597_/Y (OR2x2_ASAP7_75t_L)
         1    1.0164    0.0123    0.0267    1.5349 ^ hold140702/Y (BUFx4_ASAP7_75t_L)
                        0.0123    0.0001    1.5351 ^ u_merge.drain_addr[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.5351   data arrival time
                                            0.0361   slack (MET)

Top, worst hold path at FF (func)::

    Startpoint: std1_data[208] (input port clocked by clk)
    Endpoint: u_wr.std_data_q[464]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
         1   11.8291    0.0373    0.0176    0.0176 ^ clk (in)
         2   28.2019    0.0160    0.0181    0.0357 ^ clk_trunk_foot48260/Y (BUFx16f_ASAP7_75t_L)
         3   14.2333    0.0095    0.0216    0.0573 ^ clk_trunk_reg_foot48259/Y (BUFx16f_ASAP7_75t_L)
         1   21.6736    0.0467    0.0272    0.0845 ^ wire48263/Y (BUFx3_ASAP7_75t_L)
         6   34.0301    0.0219    0.0395    0.1240 ^ clk_trunk_reg_hub48258/Y (BUFx16f_ASAP7_75t_L)
         1    0.5183    0.0054    0.0179    0.1420 ^ clk_pad48329/Y (BUFx2_ASAP7_75t_L)
        ... 16 lines left out ...
         1    0.7680    0.0049    0.0105    0.3135 v hold60924/Y (BUFx2_ASAP7_75t_L)
         1    0.5444    0.0044    0.0097    0.3232 v hold60925/Y (BUFx2_ASAP7_75t_L)
         1    0.5478    0.0044    0.0095    0.3326 v hold60926/Y (BUFx2_ASAP7_75t_L)
         1    0.6057    0.0045    0.0095    0.3422 v hold60927/Y (BUFx2_ASAP7_75t_L)
         1    0.6223    0.0046    0.0096    0.3518 v hold60928/Y (BUFx2_ASAP7_75t_L)
                        0.0046    0.0000    0.3518 v u_wr.std_data_q[464]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.3518   data arrival time
                                            0.0110   slack (MET)

Cells and power
===============

Whole block, by ``make cell-breakdown`` on this build (runs/release_1_2_1_cells.rst, written by
``scripts/cell_breakdown.py``) and on release 1.2's (runs/release_1_2_cells.rst):

=================================================  ===========  =============  ================
kind (whole block)                                 release 1.2  release 1.2.1  change
=================================================  ===========  =============  ================
logic                                              126,075      125,863        -212
registers and clock gates                          43,482       43,482         0
tie cells                                          3,126        3,126          0
clock tree                                         6,316        6,136          -180
broadcast trees (planned nodes and span buffers)   10,413       13,125         +2,712
repair buffers                                     46,349       43,172         -3,177
hold buffers                                       17,840       18,909         +1,069
placed cells                                       253,601      253,813        +212 (+0.1%)
=================================================  ===========  =============  ================

Power at the typical corner on the sign-off's workload: 389.29 mW in all; the 48 register files take 297.95 mW (the
kit's model plus the 57.60 mW that the sign-off adds at the stated 1.2 mW a macro), so the power other than the
register files is 91.34 mW (release 1.2: 91.55 mW). The top's own cells take 38.83 mW: the broadcast trees 13.77 mW,
the repair buffers 12.45 mW and the clock tree 3.62 mW. Each bank's own cells take 6.59 mW.

Targets of this work: placed cells at most 230,000, **missed** (253,813; ``cell_target`` in signoff/pending); power
other than the register files at most 79.6 mW, **missed** (91.34 mW; ``power_target``).

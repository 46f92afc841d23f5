=====================================
Release 1.2 of Greisen-STQ: candidates
=====================================

Three release runs of the release 1.2 outline were made (floorplan document, "The release 1.2 outline"). The first two
used arrangement e2 (notch 29.85% of a 486.00 x 429.84 um bounding box; T1 88 um in row r0 and 56 um north of the
spine; spine 63 um), and the third used the plan's fallback e3 (spine 72 um, notch 29.3%). The first two failed in
the top's final stage, on the ECO that splits broadcast tree spans. The third reached sign-off: SIGNOFF PASS at the
bank, and SIGNOFF FAIL at the top on its IR check alone. Flat timing also failed, on two banks' clock offsets at FF. None of
the three became a release; release 1.2 is the later run of commit b4c4576 (runs/release_1_2.rst). The bank is release 1.1's, unchanged; its stages gave
the same figures as there (24,530 cells, flow setup +67.1 ps, hold +7.5 ps).

First candidate: commit 1400f9d, stopped
========================================

A fresh clone of 1400f9d, beside the locked limits, ran ``make release`` with eight threads. Both levels reached
the top's final stage; the run was stopped there.

- Route stage (``top_route_13`` in runs/runs.csv): no global-route overflow, detailed route with no violation
  (265 s), 50,310 cells, setup -27.0 ps and hold +7.1 ps on the flow's extraction. The worst setup ends were
  ``br_res[3]`` into banks 6 and 7, routed 413 um against 209 um of distance.
- Final stage: 182 tree nodes within 30 ps of the slew limit were given back to repair. After repair, 128 tree
  spans still read over 280 ps on the routed wires and were split: 62 from the planned half-way ``BUFx6f``
  repeaters and 65 from spine nodes, 112 of them into T1's junction nodes. These spans are 117 to 145 um long and
  were routed 135 to 199 um through the hub; their load slews read 280 to 488 ps (``bcast_t11309/A`` 487.9 ps
  from ``bcast_span1312``, 131 um apart, 198 um routed). The incremental route of the split left 4,616
  violations. This commit also routes again the nets that the markers name, up to three rounds; that made it worse:
  31,987, 59,218 and 121,316 violations. The run was stopped.

Second candidate: commit 7e48b36, make release failed
=====================================================

A fresh clone of 7e48b36, beside the locked limits, ran ``make release`` with eight threads: exit 2 after 70.5
minutes, in the top's final stage. No sign-off ran.

- Route stage (``top_route_14``): the new step split on the global route's wires every tree span whose load slew
  read over 240 ps. The global route read the tree nodes' input slews as 240 to 280 ps on 240 pins, 280 to 320 on
  182, 320 to 360 on 113 and 360 to 450 on 41, and the step split 576 spans, 488 of them into T1's junction
  nodes. The detailed router then took 1,416 s (part of it beside another run), against 265 s without the split,
  to reach 0 violations; at its 26th iteration 19 were left, all "Same Net" on M2 at x 182 to 186 um, y 120 to
  125 um in the hub (read on a copy of the same stage, trial build t1). 50,886 cells,
  setup +23.7 ps against -27.0 ps, hold +6.7 ps.
- Final stage (``top_final_8``): 136 nodes given back to repair. After repair 120 spans still read over 280 ps,
  101 of them from spine nodes into T1's junction nodes (up to 463.7 ps, ``bcast_t17799/A`` from
  ``bcast_spine7801``). The global route's estimate had read these spans under 240 ps, so the route stage did
  not split them. The incremental route of the final split left 17,334 violations, and five clock-layer rounds
  left 5,786. Extraction refused the layout (RCX-0577, 1,354 faults), and the stage failed after writing its
  views. The flow's own figures for that layout are setup +3.5 ps and hold +11.7 ps, with 53,761 cells at the top
  (56,426 in release 1.1).

Layout picture of this candidate's final top (with its faults): runs/top_final_8.png.

Third candidate: commit 09ea849, outline e3, make release failed in make signoff
=================================================================================

A fresh clone of 09ea849 (outline e3: spine 72 um, 79.92 um drawn; notch 29.3% of a 486.00 x 438.48 um box), beside
the locked limits, ran ``make release`` with eight threads. It exited 2 after 93 minutes. Both levels reached GDS,
and ``make signoff`` ran every sign-off and project check, but the top failed its sign-off and two project checks
failed, so the release bars and the hand-off did not run. Rows in runs/runs.csv: ``bank_final_8``,
``top_route_15`` and ``top_final_9``. Cell table: runs/release_1_2_candidate_3_cells.rst (scripts/cell_breakdown.py
on this build). Layout picture: runs/top_final_9.png; the bank is release 1.1's (runs/bank_final_7.png).

Layout: at global route the route stage read 208 tree spans over 240 ps and split them (576 on e2). The detailed
router reached 0 violations in 284 s, with 51,550 cells, setup +14.5 ps and hold +9.1 ps. In the final stage, 50 nodes
were given back to repair, 29 spans were split after repair, and the router then left 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Check
     - This run (09ea849)
     - Release 1.1 (1882aa8)
   * - make signoff, bank
     - ``SIGNOFF PASS stq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - the same
   * - make signoff, top
     - ``SIGNOFF FAIL stq_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt,
       faults, record``. The IR check stopped on ``power.sources: ['M9', 247.2, 228.0] lies on no wire of VDD``:
       the feed points in signoff/stq_top.toml were release 1.1's, and 32 of them lie in the new notch. The
       project had not regenerated them from the new floorplan (``make stq_top-sources``).
     - SIGNOFF PASS, 29 passed
   * - Rule checker, bank / top
     - 0 padding, 0 reserved-track, 0 clock-layer at each level (top: 6,558 padded cells, 114,143 M7 shapes, 788
       clock nets above the last buffer level)
     - 0/0/0 at each level
   * - Floorplan and scan targets
     - 13 of 13 at each level; the top's L outline 29.3% (window 29 to 31%)
     - 13 of 13 (with the 25-35% window of that release; 25.7%)
   * - Scan flush, four-state reset
     - 3 bank chains and 27 top chains pass; XCHECK PASS on RTL and netlist at both levels
     - the same
   * - Equivalence of the placed netlists
     - PASS at both levels, registers paired one to one
     - the same
   * - Flat timing
     - **FAIL**: setup +25.9 ps (SS), hold +11.5 ps (FF), +18.4 (TT), +29.1 (SS); skew 79.0 ps (SS), 60.9 (TT),
       52.1 (FF); offsets of the top's registers against u_bank0 and u_bank1 at FF +21.0 and +21.5 ps, over the
       20 ps bound (the other banks -8.8 to +1.1 ps at FF; +18.8 to +36.6 ps at SS, bound 40; +0.3 to +26.4 ps at TT,
       bound 30)
     - PASS: setup +30.3, hold +11.4 ps; skew 52.9 ps (SS); offsets -17.3 to +14.1 ps
   * - IR sum
     - **FAIL**: no top IR figure, since the sign-off's IR check stopped (above)
     - PASS: 2.504% VDD, 2.197% VSS
   * - SLVT share
     - PASS, 0%
     - 0%
   * - Proofs and changed copies
     - 7 of 7 pass; 9 of 9 changed copies fail as required
     - the same

After the run, the feed points were generated again from this build's floorplan (``make stq_top-sources``, commit
f3344a7), and ``signoff run signoff/stq_top.toml --only ir`` ran on the same layout with them, in a folder of its own.
It gave ``PASS  ir  2 of 2 items passed`` with a top drop of 2.608% on VDD (464 feed points) and 2.143% on VSS, but
its verdict is ``SIGNOFF PARTIAL``, not a sign-off. ``make ir-sum`` on that report and the bank's gave 2.758% VDD
and 2.288% VSS against 3%: PASS.

Main figures, top (the bank's are release 1.1's: setup +71.3 ps at SS, hold +7.9 ps at FF, worst slew 208.3 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - This run (09ea849)
     - Release 1.1
   * - Setup slack, SS
     - +17.6 ps
     - +31.4 ps
   * - Hold slack, FF (SS)
     - +10.3 ps (+28.4 ps)
     - +11.4 ps (+32.1 ps)
   * - Worst slew of a signal pin (limit 320 ps)
     - 302.4 ps (``remap52251/B``)
     - 292.9 ps
   * - Clock skew in the level / worst clock slew
     - 62.2 ps / 47.6 ps
     - 52.8 ps / 46.9 ps
   * - Static IR drop, VDD / VSS
     - 2.608% / 2.143% (``--only ir`` with the regenerated feed points)
     - 2.354% / 2.051%
   * - Placed cells, top / whole block
     - 56,798 / 253,038
     - 56,426 / 252,666
   * - Power, whole block / other than the register files
     - 389.66 / 91.52 mW
     - 386.87 / 88.73 mW
   * - Bench: drains and searches a kcycle, forwarding latency
     - 1000, 2000, 8
     - the same

Where margins shrank: the top's worst setup path now runs from ``u_drain.rel_slot[0]`` in T1's middle region
through a planned span repeater (``bcast_span10747``) and the p23 node to u_bank2, across the spine. Release 1.1 had
no planned span repeaters, and this path now carries one more stage. The worst slew is on a cell rebuilt by repair
(``remap52251/B``), not on a tree span. At FF the top's registers sit about 21 ps later than banks 0 and 1. The flow
balances the taps on a blend of the slow and fast corners' arrivals. This run's clock report was not analysed
further, so the cause in the new outline is not established. Cells and power rose with the planned repeaters and
span buffers: the broadcast trees hold 10,404 cells against 8,048, with 2,119 planned repeaters and 237 span
buffers, while repair buffers fell from 26,746 to 24,282 at the top. Both targets are missed by more than in
release 1.1.

Worst paths of this run, cut from ``make signoff``'s reports by ``scripts/path_excerpt.py --lines 8``:

Bank, worst setup path at SS (func)
-----------------------------------

::

    Startpoint: alloc_we0 (input port clocked by clk)
    Endpoint: u_entries.alloc_pending$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
         1    0.9919    0.0112    0.0031    0.0031 ^ clk (in)
         1   10.5498    0.0499    0.0340    0.0372 ^ clkbuf_0_clk/Y (BUFx3_ASAP7_75t_L)
         7   36.5551    0.0416    0.0472    0.0844 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
         9   28.9308    0.0396    0.0498    0.1342 ^ clkbuf_3_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
        ... 10 lines left out ...
         1    0.6463    0.0173    0.0445    1.1256 v _28728_/Y (OR4x1_ASAP7_75t_L)
         1    0.6601    0.0137    0.0115    1.1371 ^ _28729_/Y (INVx1_ASAP7_75t_L)
         1    0.8624    0.0177    0.0298    1.1669 ^ _28730_/Y (OA211x2_ASAP7_75t_L)
                        0.0177    0.0001    1.1670 ^ u_entries.alloc_pending$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            1.1670   data arrival time
                                            0.0713   slack (MET)

Bank, worst hold path at FF (func)
----------------------------------

::

    Startpoint: rd_valid (input port clocked by clk)
    Endpoint: u_data.g_sram[0].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
         1    0.9687    0.0055    0.0014    0.0014 ^ clk (in)
         1   10.3850    0.0238    0.0142    0.0156 ^ clkbuf_0_clk/Y (BUFx3_ASAP7_75t_L)
         7   36.4168    0.0222    0.0240    0.0396 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
         9   28.7823    0.0211    0.0280    0.0676 ^ clkbuf_3_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
        ... 5 lines left out ...
         1    0.7084    0.0049    0.0010    0.1111 ^ rd_valid (in)
         4   21.8683    0.0680    0.0252    0.1363 ^ input6769/Y (BUFx2_ASAP7_75t_L)
         3   18.8312    0.0273    0.0392    0.1755 ^ load_slew8266/Y (BUFx5_ASAP7_75t_L)
                        0.0508    0.0190    0.1945 ^ u_data.g_sram[0].u_sram.u_macro/ren_in (fakeregfile_32x46)
                                            0.1945   data arrival time
                                            0.0079   slack (MET)

Top, worst setup path at SS (func)
----------------------------------

::

    Startpoint: u_drain.rel_slot[0]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
         1   11.8474    0.0787    0.0376    0.0376 ^ clk (in)
         2   28.2430    0.0342    0.0418    0.0793 ^ clk_trunk_foot45395/Y (BUFx16f_ASAP7_75t_L)
         3   15.6017    0.0220    0.0382    0.1175 ^ clk_trunk_reg_foot45394/Y (BUFx16f_ASAP7_75t_L)
         1   21.5477    0.0986    0.0621    0.1796 ^ wire45398/Y (BUFx3_ASAP7_75t_L)
        ... 29 lines left out ...
         1    5.5044    0.0173    0.0332    1.0657 ^ bcast_span10747/Y (BUFx6f_ASAP7_75t_L)
         1    8.2082    0.0153    0.0233    1.0890 ^ rebuffer46119/Y (BUFx12f_ASAP7_75t_L)
         2   10.7121    0.0383    0.0371    1.1261 ^ bcast_p2310744/Y (BUFx4f_ASAP7_75t_L)
                        0.0390    0.0032    1.1293 ^ u_bank2/rel_slot[0] (stq_bank)
                                            1.1293   data arrival time
                                            0.0176   slack (MET)

Top, worst hold path at FF (func)
---------------------------------

::

    Startpoint: std0_data[185] (input port clocked by clk)
    Endpoint: u_wr.std_data_q[185]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
         1   11.6826    0.0367    0.0174    0.0174 ^ clk (in)
         2   27.9135    0.0165    0.0184    0.0358 ^ clk_trunk_foot45395/Y (BUFx16f_ASAP7_75t_L)
         3   15.4998    0.0098    0.0212    0.0569 ^ clk_trunk_reg_foot45394/Y (BUFx16f_ASAP7_75t_L)
         1   21.3829    0.0453    0.0287    0.0856 ^ wire45398/Y (BUFx3_ASAP7_75t_L)
        ... 13 lines left out ...
         1    0.4866    0.0061    0.0156    0.3230 v hold55778/Y (BUFx4_ASAP7_75t_L)
         1    0.6343    0.0063    0.0138    0.3369 v hold55779/Y (BUFx4_ASAP7_75t_L)
         1    0.6600    0.0063    0.0139    0.3508 v hold55780/Y (BUFx4_ASAP7_75t_L)
                        0.0063    0.0000    0.3508 v u_wr.std_data_q[185]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.3508   data arrival time
                                            0.0103   slack (MET)

What they show
==============

On the release 1.2 outline, the spans from the spine's middle node to T1's junction, about 135 um across the
hub, route with detours. The spine is 63 um here, against 72 um in release 1.1, and the hub region keeps its
registers on about 30% less area (review row O-5, major). Splitting those spans after detailed routing breaks
the route. Splitting them at global route works only where the global route's estimate sees the slew, and it
misses about a hundred of them. The fault lies in the plan's tree geometry in the narrower hub, not in the ECO.
The next attempts judge at placement and global route:

- trial ``tA``: every span over 100 um gets a planned repeater (``broadcast_max_span`` 100). It planned 5,408
  repeaters in place of 1,960, and placed 45,792 cells at +25.6 ps setup, against 42,376 cells at +85.6 ps. It was
  stopped after placement as a blunt fix.
- trial ``tB``: the plan's named fallback, arrangement e3 (spine 72 um, 79.92 um drawn; notch 29.3% of a 486.00 x
  438.48 um box), with the route stage's split. It placed 47,935 cells at +53.7 ps setup, and the global route read 208
  spans over 240 ps against 576. It was stopped in detailed routing, and the third candidate ran its outline as a
  release.

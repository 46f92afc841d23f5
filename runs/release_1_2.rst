==========================
Release 1.2 of Greisen-STQ
==========================

Release 1.2 is commit b4c4576. A fresh clone of that commit with an empty build folder, beside the locked limits,
ran ``make release`` once (eight threads): both levels from RTL to GDS, ``make signoff`` (the sign-off of each
level with ``--record``, the rule checker, the floorplan checker and every project check), then
``signoff run signoff/NAME.toml --release`` at the bank and at the top, each into a folder of its own, and ``make
handoff`` on the same build: exit 0 after 145 minutes, part of it beside the partial sign-off and flat timing of a trial build of
the same final stage. The stage rows of this build in runs/runs.csv are
``bank_final_9``, ``top_route_16`` and ``top_final_10``; runs/signoff.csv is this run's ``--record``.

Against release 1.1 (commit 1882aa8, runs/release_1_1.rst) the top has the release 1.2 outline e3: the spine at 72 um
(79.92 um drawn), the notch 29.3% of a 486.00 x 438.48 um bounding box against 25.7% (floorplan document, "The
release 1.2 outline"); planned repeaters on tree spans over 140 um; a route-stage split of tree spans on the global
route's wires; supply feed points generated from the new floorplan; and two steps at the end of the final stage:
the bank taps padded against the top's registers on extracted wires (one ``BUFx2`` in front of T1's south tap, for
u_bank0 and u_bank1), and rounds that buffer every load pin over 300 ps (7 nets, then 1, then none). The RTL, the
testbench, the bank and its layout are release 1.1's; the bank's stages gave the same figures as there. The three
earlier release 1.2 candidates are runs/release_1_2_candidate.rst.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict line
   * - make signoff, bank
     - ``SIGNOFF PASS stq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - make signoff, top
     - ``SIGNOFF PASS stq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
   * - release bars, bank
     - ``SIGNOFF PASS stq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - release bars, top
     - ``SIGNOFF PASS stq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - make handoff
     - ``HANDOFF PASS (21 views in build/handoff)``

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - This run
     - Release 1.1
   * - Rule checker, bank
     - 0 padding, 0 reserved-track, 0 clock-layer (14,241 padded cells, 26,606 M6 shapes, 638 clock nets above the
       last buffer level)
     - the same
   * - Rule checker, top
     - 0 padding, 0 reserved-track, 0 clock-layer (6,558 padded cells, 115,048 M7 shapes, 789 clock nets)
     - 0, 0, 0 (6,167 cells, 115,992 shapes, 675 nets)
   * - Floorplan and scan targets
     - 13 of 13 at each level; the top's L outline 486.0 x 438.5 um, notch 260.1 x 239.8 um, 29.3% (window 29 to
       31%); plain channels at most 9.94 um; every port group on its edge
     - 13 of 13 under the 25-35% window of that release (25.7%)
   * - Scan flush
     - 3 bank chains and 27 top chains pass
     - the same
   * - Four-state reset
     - XCHECK PASS on the RTL and the synthesised netlist of both levels
     - the same
   * - Equivalence of the placed netlists
     - PASS at both levels (EQUIVALENT, registers paired one to one, with the let-offs named in each pass line)
     - the same
   * - Flat timing between registers
     - PASS: setup +16.0 ps (SS), hold +11.5 ps (FF), +18.2 (TT), +28.8 (SS); clock skew 76.7 ps (SS), 52.6 (TT),
       49.5 (FF); offsets of the top's registers against the banks +18.0 to +32.7 ps at SS (bound 40), +1.1 to
       +13.4 at TT (bound 30), -8.1 to +11.6 at FF (bound 20)
     - setup +30.3, hold +11.4 ps; skew 52.9 ps (SS); offsets -17.3 to +14.1 ps
   * - IR drop of both levels added
     - PASS: 2.905% VDD, 2.237% VSS (limit 3% a rail)
     - 2.504% VDD, 2.197% VSS
   * - SLVT share
     - PASS, 0% (253,601 cells)
     - 0%
   * - Proofs of the surviving mutants, and each on its changed copies
     - 7 of 7 pass; 9 of 9 changed copies fail as required
     - the same

Main figures
============

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bank
     - Top
     - Release 1.1 (bank / top)
   * - Setup slack, SS, 1.111 ns
     - +71.3 ps
     - +11.4 ps
     - +71.3 / +31.4 ps
   * - Hold slack, FF (SS)
     - +7.9 ps (+10.5 ps)
     - +10.9 ps (+28.9 ps)
     - +7.9 (+10.5) / +11.4 (+32.1) ps
   * - Worst slew of a signal pin (limit 320 ps)
     - 208.3 ps
     - 283.6 ps (``bcast_p455402/A``)
     - 208.3 / 292.9 ps
   * - Static IR drop, VDD / VSS
     - 0.150% / 0.146%
     - 2.756% / 2.091%
     - 0.150% / 0.146%, 2.354% / 2.051%
   * - Power at the typical corner on the workload
     - 43.89 mW
     - 389.69 mW (the whole block)
     - 43.89 / 386.87 mW
   * - Clock skew in the level / worst clock slew
     - 17.9 ps / 27.0 ps
     - 63.9 ps / 47.7 ps
     - 17.9 / 27.0 ps, 52.8 / 46.9 ps
   * - Synthesised / placed cells
     - 19,401 / 24,530
     - 14,679 / 57,361
     - the same / 14,679 / 56,426
   * - Router violations
     - 0
     - 0
     - 0 / 0
   * - Bench: drains and searches a kcycle, forwarding latency
     - 1000, 2000, 8
     - 1000, 2000, 8
     - the same

Where margins shrank against release 1.1, all at the top:

- Setup at SS fell from +31.4 to +11.4 ps. The worst path now runs from ``u_bank3``'s ``resp_owner[1]``, at the east
  end of T2, across the spine through twelve repair buffers into the drain lane's merge, ending in two hold buffers
  at ``u_merge.drain_data[91]`` (excerpt below); release 1.1's worst path ran from u_bank2 to ``u_sel.hub_older[44]``.
  The flow's own final stage ended at +7.5 ps on its extraction, under its 10 ps setup margin. Timed by hand on
  both layouts with the sign-off's parasitics at SS (report_checks through ``u_bank3/resp_owner[1]``): on release
  1.1's the worst path through that output had +139.2 ps (to ``u_merge.drain_addr[34]``), its data path 1,118 ps
  from the bank's clock pin; on this layout the path above takes 1,256 ps. The difference lies in the repair's
  buffering of the owner decode behind ``remap44490`` (buffers with fanouts of 21, 23, 16 and 10 in a row) and in
  seven slew buffers that the final stage's repair added (``load_slew2108xx`` to ``load_slew2115xx``), beside the
  two hold buffers at its end; why the repair built it so on the new outline was not analysed further.
- Hold at FF fell from +11.4 to +10.9 ps; the worst hold path now runs from a store-data input (``std0_data[156]``)
  through hold buffers to its register (excerpt below), against a scan link in release 1.1.
- IR drop on VDD rose from 2.354% to 2.756% at the top (the sum of both levels from 2.504% to 2.905% against 3%).
  The worst point lies at ``rebuffer23760`` (121.4, 201.7 um), on T1 north of the spine. The feed points follow the
  new outline (design review row O-10); the cause of the rise was not analysed.
- Flat timing's setup between registers fell from +30.3 to +16.0 ps, on a path from a bank into the drain lane's
  merge (``u_merge.drain_data[64]``), and its skew at SS rose from 52.9 to 76.7 ps. The skew was already 79.0 ps on
  the third candidate (09ea849), before the pad in front of T1's south tap: on the new outline the top's registers
  sit 18 to 33 ps after the banks at SS and -8 to +12 ps at FF. The cause of the wider spread at SS was not analysed
  beyond the taps' offsets (floorplan document, "Clock").

Worst paths
===========

Each is the report's path with the least slack in ``make signoff``'s reports of this build, cut by
``scripts/path_excerpt.py --lines 8`` (launch side up to the data arrival; the columns are fanout, capacitance in
fF, slew and delay in ns, and time in ns). The bank's are the same paths with the same slack as in release 1.1.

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

    Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_merge.drain_data[91]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
         1   11.8886    0.0789    0.0377    0.0377 ^ clk (in)
         2   28.4360    0.0344    0.0418    0.0795 ^ clk_trunk_foot45395/Y (BUFx16f_ASAP7_75t_L)
         3   52.9369    0.0521    0.0519    0.1314 ^ clk_trunk_hub45391/Y (BUFx16f_ASAP7_75t_L)
         1   21.3612    0.0272    0.0816    0.2129 ^ clk_trunk_east45388/Y (BUFx16f_ASAP7_75t_L)
        ... 22 lines left out ...
         1    0.8589    0.0134    0.0401    1.5184 v _21039_/Y (OR2x2_ASAP7_75t_L)
         1    0.5650    0.0089    0.0224    1.5408 v hold190732/Y (BUFx2_ASAP7_75t_L)
         1    1.0419    0.0106    0.0222    1.5630 v hold192042/Y (BUFx2_ASAP7_75t_L)
                        0.0106    0.0001    1.5631 v u_merge.drain_data[91]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.5631   data arrival time
                                            0.0114   slack (MET)

Top, worst hold path at FF (func)
---------------------------------

::

    Startpoint: std0_data[156] (input port clocked by clk)
    Endpoint: u_wr.std_data_q[156]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
         1   11.7238    0.0368    0.0174    0.0174 ^ clk (in)
         2   28.1065    0.0166    0.0184    0.0358 ^ clk_trunk_foot45395/Y (BUFx16f_ASAP7_75t_L)
         3   15.3686    0.0097    0.0213    0.0571 ^ clk_trunk_reg_foot45394/Y (BUFx16f_ASAP7_75t_L)
         1   21.3754    0.0453    0.0286    0.0857 ^ wire45398/Y (BUFx3_ASAP7_75t_L)
        ... 13 lines left out ...
         1    0.5056    0.0062    0.0158    0.3249 v hold55979/Y (BUFx4_ASAP7_75t_L)
         1    0.7137    0.0064    0.0139    0.3388 v hold55980/Y (BUFx4_ASAP7_75t_L)
         1    0.6607    0.0063    0.0140    0.3528 v hold55981/Y (BUFx4_ASAP7_75t_L)
                        0.0063    0.0000    0.3528 v u_wr.std_data_q[156]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.3528   data arrival time
                                            0.0109   slack (MET)

Cells and power
===============

Whole block, by ``scripts/cell_breakdown.py`` on this build (runs/release_1_2_cells.rst) and on release 1.1's
(runs/release_1_1_cells.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (whole block)
     - Release 1.1
     - Release 1.2
     - Change
   * - logic
     - 126,159
     - 126,075
     - -84
   * - registers and clock gates
     - 43,482
     - 43,482
     - 0
   * - tie cells
     - 3,126
     - 3,126
     - 0
   * - clock tree
     - 6,194
     - 6,316
     - +122
   * - broadcast trees (planned nodes and span buffers)
     - 8,048
     - 10,413
     - +2,365
   * - repair buffers
     - 48,258
     - 46,349
     - -1,909
   * - hold buffers
     - 17,399
     - 17,840
     - +441
   * - placed cells
     - 252,666
     - 253,601
     - +935 (+0.4%)

Power at the typical corner on the sign-off's workload: 389.69 mW in all against 386.87 mW; the 48 register files
take 298.14 mW in both (the kit's model plus the 57.60 mW that the sign-off adds at the stated 1.2 mW a macro), so
the power other than the register files is 91.55 mW against 88.73 mW (+3.2%). The top's own cells take 38.54 mW
against 35.72 mW: the broadcast trees 12.00 mW, the repair buffers 14.00 mW and the clock tree 3.85 mW. The banks'
own cells are release 1.1's, 6.66 mW each.

The broadcast trees grew with the planned repeaters and the span buffers of the new outline (10,413 cells, 246 of
them span buffers), and repair buffers at the top fell from 26,746 to 24,837; together the top placed 935 cells more
than in release 1.1. The registers that feed the broadcast trees were checked on release 1.1's build against the
sign-off workload's activity: none toggles in a cycle without a valid write; that check was not repeated on this
build, whose RTL is the same.

Targets of this work
====================

- Notch 29 to 31% of the bounding box, bounding box at most 213,200 um2, channels at most 10 um, port groups on their
  edges: met (29.3%, 486.00 x 438.48 = 213,101 um2, widest plain channel 9.94 um, pin edges PASS).
- Both levels SIGNOFF PASS on one commit, with every project check passing: met (above).
- Placed cells below release 1.1's 252,666, toward 230,000: **missed**, 253,601 (``cell_target`` in
  signoff/pending).
- Power other than the register files below 88.73 mW, toward 79.6 mW: **missed**, 91.55 mW (``power_target``).

Layout picture: runs/top_final_10.png, drawn from this build's final top by ``flow/lib/picture.tcl`` (the command of
``make picture``, run by hand on the release clone while its sign-off ran), and runs/bank_final_9.png, drawn the
same way from this build's bank.

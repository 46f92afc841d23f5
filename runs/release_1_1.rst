==========================
Release 1.1 of Greisen-STQ
==========================

Release 1.1 is commit 1882aa8. A fresh clone of that commit with an empty build folder, beside the locked limits,
ran ``make release`` once (eight threads, 99 minutes, exit 0): both levels from RTL to GDS,
``make signoff`` (the sign-off of each level with ``--record``, the rule checker, the floorplan checker and every
project check), then ``signoff run signoff/NAME.toml --release`` at the bank and at the top, each into a folder of its
own, and ``make handoff`` on the same build. The stage rows of this build in runs/runs.csv are ``bank_final_7``,
``top_route_12`` and ``top_final_7``; runs/signoff.csv is this run's ``--record``.

Against release 1.0 (commit dc9acb3, runs/release_1_0.rst) the layout has derived hold budgets between the levels,
planned broadcast trees, a clock with two trunks and padding per tap, and ECO steps for clock trunk layers and tree
spans; the RTL, the testbench and the outline are unchanged. The candidates and trials on the way are
runs/release_1_1_candidate.rst, runs/release_1_1_candidate_2.rst and runs/release_1_1_trials.rst.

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
     - ``HANDOFF PASS (21 views in build/handoff)``, the top's shift-mode timing views among them

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - This run
     - Release 1.0
   * - Rule checker, bank
     - 0 padding, 0 reserved-track, 0 clock-layer (14,241 padded cells, 26,606 M6 shapes, 638 clock nets above the
       last buffer level)
     - 0, 0, 0
   * - Rule checker, top
     - 0 padding, 0 reserved-track, 0 clock-layer (6,167 padded cells, 115,992 M7 shapes, 675 clock nets)
     - 0, 0, 0
   * - Floorplan and scan targets
     - 13 of 13 at each level
     - the same
   * - Scan flush
     - 3 bank chains and 27 top chains pass
     - the same
   * - Four-state reset
     - XCHECK PASS on the RTL and the synthesised netlist of both levels
     - the same
   * - Equivalence of the placed netlists
     - PASS at both levels, registers paired one to one, with the let-offs named in each pass line
     - PASS at both levels, with registers free
   * - Flat timing between registers
     - PASS: setup +30.3 ps (SS), hold +11.4 ps (FF), +18.3 (TT), +31.4 (SS); clock skew 52.9 ps (SS), 35.8 (TT),
       38.5 (FF); offsets of the top's registers against the banks -17.3 to +14.1 ps (bounds 40/30/20 ps)
     - setup +17.5 ps (SS), hold +11.2 ps (FF); skew 54.8/43.2/48.5 ps; offsets not bounded then
   * - IR drop of both levels added
     - PASS: 2.504% VDD, 2.197% VSS
     - 2.512% VDD, 1.995% VSS
   * - SLVT share
     - PASS, 0%
     - 0%
   * - Proofs of the surviving mutants, and each on its changed copies
     - 7 of 7 pass; 9 of 9 changed copies fail as required
     - 5 of 5 proofs, 7 of 7 changed copies (two proofs came after that release)

Main figures
============

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bank
     - Top
     - Release 1.0 (bank / top)
   * - Setup slack, SS, 1.111 ns
     - +71.3 ps
     - +31.4 ps
     - +81.3 / +13.9 ps
   * - Hold slack, FF (SS)
     - +7.9 ps (+10.5 ps)
     - +11.4 ps (+32.1 ps)
     - +4.3 (+18.1) / +4.0 (+16.3) ps
   * - Worst slew of a signal pin (limit 320 ps)
     - 208.3 ps
     - 292.9 ps (``bcast_t13093/A``)
     -
   * - Static IR drop, VDD / VSS
     - 0.150% / 0.146%
     - 2.354% / 2.051%
     - 0.153% / 2.359% (VDD)
   * - Power at the typical corner on the workload
     - 43.89 mW
     - 386.87 mW (the whole block)
     - 44.0 / 391.3 mW
   * - Clock skew in the level / worst clock slew
     - 17.9 ps / 27.0 ps
     - 52.8 ps / 46.9 ps
     - 18.3 / 48.2 ps, 29.4 / 46.9 ps
   * - Synthesised / placed cells
     - 19,401 / 24,530
     - 14,679 / 56,426
     - 19,401 / 25,963 and 14,716 / 65,676
   * - Router violations
     - 0
     - 0
     - 0 / 0
   * - Bench: drains and searches a kcycle, forwarding latency
     - 1000, 2000, 8
     - 1000, 2000, 8
     - the same

Margins against release 1.0: the bank's setup slack fell from +81.3 to +71.3 ps, since its placement no longer keeps
the placer's trial buffers; its hold slack at FF rose from +4.3 to +7.9 ps
with the derived budget at its broadcast inputs. The top's setup slack rose from +13.9 to +31.4 ps with the planned
trees, and its hold slack at FF from +4.0 to +11.4 ps. No margin of the top shrank against release 1.0.

Worst paths
===========

These excerpts were added after the release run, whose build folder no longer exists. They come from a
rebuild of commit 1882aa8 on a fresh clone (eight threads, the same placed cells, 24,530 and 56,426, and the same
final slacks as the release run) and ``signoff run signoff/NAME.toml --only slack`` on it, whose figures equal the
release run's (bank setup +71.3 ps, hold +7.9 ps; top setup +31.4 ps, hold +11.4 ps). Each is the report's path
with the least slack, cut by ``scripts/path_excerpt.py --lines 8`` (launch side up to the data arrival; the
columns are fanout, capacitance in fF, slew and delay in ns, and time in ns).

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

    Startpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_sel.hub_older[44]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
         1   11.7539    0.0776    0.0371    0.0371 ^ clk (in)
         2   27.0541    0.0325    0.0411    0.0782 ^ clk_trunk_foot43450/Y (BUFx16f_ASAP7_75t_L)
         3   57.3295    0.0570    0.0540    0.1323 ^ clk_trunk_hub43446/Y (BUFx16f_ASAP7_75t_L)
         1   25.6578    0.0318    0.0789    0.2112 ^ clk_trunk_east43443/Y (BUFx16f_ASAP7_75t_L)
        ... 20 lines left out ...
         1    1.7300    0.0213    0.0332    1.4165 v _20199_/Y (AO21x1_ASAP7_75t_L)
         1    0.5669    0.0475    0.0412    1.4577 ^ _20200_/SN (FAx1_ASAP7_75t_L)
         1    3.6362    0.0279    0.0366    1.4942 ^ rebuffer40959/Y (BUFx2_ASAP7_75t_L)
                        0.0281    0.0013    1.4955 ^ u_sel.hub_older[44]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.4955   data arrival time
                                            0.0314   slack (MET)

Top, worst hold path at FF (func)
---------------------------------

::

    Startpoint: u_merge.fwd_data[215]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_merge.fwd_data[201]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
         1   11.5891    0.0362    0.0172    0.0172 ^ clk (in)
         2   26.8500    0.0149    0.0182    0.0354 ^ clk_trunk_foot43450/Y (BUFx16f_ASAP7_75t_L)
         1    2.0987    0.0090    0.0197    0.0550 ^ clk_pad_root43462/Y (BUFx2_ASAP7_75t_L)
         3   15.3504    0.0096    0.0124    0.0674 ^ clk_trunk_reg_foot43449/Y (BUFx16f_ASAP7_75t_L)
        ... 12 lines left out ...
         7    4.7567    0.0098    0.0146    0.2725 ^ clkbuf_0__06360_/Y (BUFx5_ASAP7_75t_L)
                        0.0098    0.0004    0.2729 ^ u_merge.fwd_data[215]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.7250    0.0166    0.0300    0.3029 v u_merge.fwd_data[215]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0166    0.0002    0.3031 v u_merge.fwd_data[201]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                            0.3031   data arrival time
                                            0.0114   slack (MET)

Cells and power
===============

Whole block, by ``scripts/cell_breakdown.py`` on this build (runs/release_1_1_cells.rst) and on release 1.0's
layouts (runs/top_final_4_cells.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (whole block)
     - Release 1.0
     - Release 1.1
     - Change
   * - logic
     - 125,586
     - 126,159
     - +573
   * - registers and clock gates
     - 43,482
     - 43,482
     - 0
   * - tie cells
     - 3,126
     - 3,126
     - 0
   * - clock tree
     - 9,122
     - 6,194
     - -2,928
   * - broadcast trees (planned nodes)
     - 0
     - 8,048
     - +8,048
   * - repair buffers
     - 59,395
     - 48,258
     - -11,137
   * - hold buffers
     - 32,669
     - 17,399
     - -15,270 (a bank 2,830 -> 1,471)
   * - placed cells
     - 273,380
     - 252,666
     - -20,714 (-7.6%)

Power at the typical corner on the sign-off's workload: 386.87 mW in all against 391.32 mW; the 48 register files
take 298.14 mW (the kit's model plus the 57.60 mW that the sign-off adds at the stated 1.2 mW a macro), so the power
other than the register files is 88.73 mW against 93.66 mW (-5.3%). The top's own cells take 35.72 mW against
39.41 mW (clock tree 3.48 against 6.87 mW), the banks' own cells 6.66 mW each against 6.78 mW.

Targets of this work
====================

- At most 230,000 placed cells: **missed**, 252,666 (best 251,131 on the first candidate; ``cell_target`` in
  signoff/pending, with its cause).
- Power other than the register files at most 79.6 mW: **missed**, 88.73 mW (``power_target``).
- Both levels SIGNOFF PASS on one commit, with every project check passing: met (above).

Layout pictures: runs/top_final_7.png and runs/bank_final_7.png, drawn from this build (``make picture``).

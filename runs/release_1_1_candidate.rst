===========================================
Release 1.1 candidate run (commit 7dd0aaf)
===========================================

A fresh clone of commit 7dd0aaf with an empty build folder, beside the locked limits, ran ``make release`` once.
Both levels went from RTL to GDS and ``make signoff`` ran the sign-off of each level with ``--record`` and
every project check. One project check failed (the bank's rule checker, below), so ``make signoff`` ended with
exit 1 after 67 minutes and ``make release`` stopped there: the sign-off under the release bars and the hand-off
views were **not run** on this build. This is therefore not release 1.1; release 1.0 (commit dc9acb3, tag v1.0)
stays the last release. An earlier attempt on commit ced55b4 was stopped after its top sign-off failed on one
pin's slew (``bcast_t12501/A``, 336 ps against 320 ps); commit 7dd0aaf is the answer to it.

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
   * - release bars, both levels
     - not run (``make release`` stopped after ``make signoff`` failed)

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result in this run
   * - Rule checker, bank
     - **FAIL**: 0 padding, 0 reserved-track, 1 clock-layer: net ``clknet_1_0_0_clk`` has a wire on M4 farther
       than 0.54 um from its pins (of 638 clock nets above the last buffer level); the bank has no ECO step that
       routes such nets again, as the top's has
   * - Rule checker, top
     - PASS: 0 padding, 0 reserved-track, 0 clock-layer (710 clock nets above the last buffer level)
   * - Floorplan and scan targets
     - 13 of 13 at each level
   * - Scan flush
     - 3 bank chains and 27 top chains pass
   * - Four-state reset
     - XCHECK PASS on the RTL and the synthesised netlist of both levels
   * - Equivalence of the placed netlists
     - PASS at both levels, registers paired one to one, with the let-offs named in each pass line
   * - Flat timing between registers
     - PASS: setup +74.4 ps (SS), hold +11.1 ps (FF), +18.6 (TT), +30.4 (SS); clock skew 77.9 ps (SS), 57.2
       (TT), 48.4 (FF); offset of the top's mean register latency against each bank's -14.6 to +23.2 ps over the
       three corners, within the 40/30/20 ps bounds
   * - IR drop of both levels added
     - PASS: 2.504% VDD, 2.021% VSS
   * - SLVT share
     - PASS, 0%
   * - Proofs of the surviving mutants, and each on its changed copies
     - 7 of 7 pass; 9 of 9 changed copies fail as required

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
     - +71.8 ps
     - +44.0 ps
     - +81.3 / +13.9 ps
   * - Hold slack, FF (SS)
     - +7.2 ps (+10.1 ps)
     - +2.6 ps (+26.0 ps)
     - +4.3 (+18.1) / +4.0 (+16.3) ps
   * - Worst hold path at FF
     - ``rd_valid`` to a register file of ``u_data``
     - ``std1_data[76]`` to ``u_wr.std_data_q[332]``
     -
   * - Static IR drop, VDD
     - 0.150%
     - 2.354%
     - 0.153% / 2.359%
   * - Power at the typical corner on the workload
     - 43.89 mW
     - 387.16 mW (the whole block)
     - 44.0 / 391.3 mW
   * - Clock skew in the level / worst clock slew
     - 17.9 ps / 27.0 ps
     - 61.3 ps / 48.5 ps
     - 18.3 / 48.2 ps, 29.4 / 46.9 ps
   * - Synthesised / placed cells
     - 19,401 / 24,530
     - 14,693 / 54,891
     - 19,401 / 25,963 and 14,716 / 65,676
   * - Router violations
     - 0
     - 0
     - 0 / 0
   * - Bench: drains and searches a kcycle, forwarding latency
     - 1000, 2000, 8
     - 1000, 2000, 8
     - the same

The top's hold slack at FF fell from +4.0 to +2.6 ps: the store-data inputs' hold buffers went from 4,540 to
3,136 with the clock padding cut, and the worst of them now lies closest to its limit. The bank's setup slack
fell from +81.3 to +71.8 ps, as its placement no longer keeps the placer's trial buffers.

Cells and power against release 1.0
===================================

Whole block, by ``scripts/cell_breakdown.py`` on this build (runs/release_1_1_candidate_cells.rst) and on release
1.0's layouts (runs/top_final_4_cells.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (whole block)
     - Release 1.0
     - This run
     - Change
   * - logic
     - 125,586
     - 126,195
     - +609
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
     - 6,225
     - -2,897 (top's latency pads 3,139 -> 95)
   * - broadcast trees (planned nodes)
     - 0
     - 8,048
     - +8,048
   * - repair buffers
     - 59,395
     - 46,982
     - -12,413
   * - hold buffers
     - 32,669
     - 17,073
     - -15,596 (a bank 2,830 -> 1,471)
   * - placed cells
     - 273,380
     - 251,131
     - -22,249 (-8.1%)

Power at the typical corner on the sign-off's workload: 387.16 mW in all against 391.32 mW; the 48 register
files take 297.87 mW (the kit's model, 240.27 mW, plus the 57.60 mW that the sign-off adds at the stated 1.2 mW
a macro), so the power other than the register files is 89.30 mW against 93.66 mW (-4.7%). The top's own cells
take 36.01 mW against 39.41 mW (clock tree 3.54 against 6.87 mW), the banks' own cells 6.66 mW each against
6.78 mW.

Targets of this work
====================

- At most 230,000 placed cells: **missed**, 251,131 (listed in signoff/pending as ``cell_target``).
- Power other than the register files at least 15% below 93.7 mW (at most 79.6 mW): **missed**, 89.30 mW
  (listed as ``power_target``).
- Both levels SIGNOFF PASS on one commit: met in ``make signoff`` on 7dd0aaf; the release bars were not run.
- Every project check passing: **missed** on one finding of the bank's rule checker (above).

Layout pictures: runs/top_final_5.png and runs/bank_final_5.png, drawn from this build (``make picture``).

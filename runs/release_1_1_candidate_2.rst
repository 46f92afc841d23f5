====================================================
Release 1.1 candidate run, second (commit c1200e7)
====================================================

A fresh clone of commit c1200e7 with an empty build folder, beside the locked limits, ran ``make release`` once
(eight threads, 71 minutes). Both levels went from RTL to GDS and ``make signoff`` ran the sign-off of each level
with ``--record`` and every project check. The top's sign-off failed on two pins' slew and the top's rule checker
found one clock-layer wire, so ``make signoff`` ended with an error and ``make release`` stopped there: the sign-off
under the release bars and the hand-off views were **not run** on this build. This is therefore not release 1.1;
release 1.0 (commit dc9acb3, tag v1.0) stays the last release. The stage rows of this build in runs/runs.csv are
``bank_final_6``, ``top_route_11`` and ``top_final_6``.

Against the first candidate run (commit 7dd0aaf, runs/release_1_1_candidate.rst) this build has the bank's ECO step
for clock trunk nets, the top ECO's extraction handed to the timer, and the repeater half way up T1 on the bank trunk
(commits 1befdf3 and c1200e7, trial builds in runs/release_1_1_trials.rst).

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
     - ``SIGNOFF FAIL stq_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna,
       rebuilt, faults, record``
   * - release bars, both levels
     - not run (``make release`` stopped after ``make signoff`` failed)

The top's one failed check, as the sign-off printed it::

   fail slew/func/SS: 2 pins over; worst bcast_t15997/A 0.3323 ns (at most 0.32), bcast_t15413/A 0.3256 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst bcast_t15997/A 0.326 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst bcast_t15997/A 0.3248 ns (at most 0.32)

(and the same three in the shift mode). Both pins are inputs of T1's junction node, at the end of a span of a planned
broadcast tree from a spine repeater or a root: the spans that repair could not mend in the ECO (trial builds trialA
and trialB).

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result in this run
   * - Rule checker, bank
     - PASS: 0 padding, 0 reserved-track, 0 clock-layer (the bank's new ECO step rerouted the net that failed the
       first candidate)
   * - Rule checker, top
     - **FAIL**: 0 padding, 0 reserved-track, 1 clock-layer: net ``clk_pad42983`` has a wire on M2 farther than
       0.54 um from its pins (of 675 clock nets above the last buffer level); the ECO's two rounds after timing repair
       left it (its log: "1 trunk nets leave their clock layers after timing repair")
   * - Floorplan and scan targets
     - 13 of 13 at each level
   * - Scan flush
     - 3 bank chains and 27 top chains pass
   * - Four-state reset
     - XCHECK PASS on the RTL and the synthesised netlist of both levels
   * - Equivalence of the placed netlists
     - PASS at both levels, registers paired one to one, with the let-offs named in each pass line
   * - Flat timing between registers
     - PASS: setup +29.8 ps (SS), hold +11.4 ps (FF), +18.3 (TT), +31.4 (SS); clock skew 51.7 ps (SS), 34.7 (TT),
       38.2 (FF); offset of the top's mean register latency against each bank's -17.2 to +14.4 ps over the three
       corners (first candidate -14.6 to +23.2; trial build trialA, without the T1 repeater, -23.9 at FF)
   * - IR drop of both levels added
     - PASS: 2.504% VDD, 2.194% VSS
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
     - +71.3 ps
     - +30.8 ps
     - +81.3 / +13.9 ps
   * - Hold slack, FF (SS)
     - +7.9 ps (+10.5 ps)
     - +11.4 ps (+32.1 ps)
     - +4.3 (+18.1) / +4.0 (+16.3) ps
   * - Static IR drop, VDD / VSS
     - 0.150% / 0.146%
     - 2.354% / 2.048%
     - 0.153% / 2.359% (VDD)
   * - Power at the typical corner on the workload
     - 43.89 mW
     - 386.85 mW (the whole block)
     - 44.0 / 391.3 mW
   * - Clock skew in the level / worst clock slew
     - 17.9 ps / 27.0 ps
     - 51.6 ps / 46.9 ps
     - 18.3 / 48.2 ps, 29.4 / 46.9 ps
   * - Worst slew of a signal pin (limit 320 ps)
     - 208.3 ps
     - **332.3 ps** (``bcast_t15997/A``)
     -
   * - Synthesised / placed cells
     - 19,401 / 24,530
     - 14,679 / 56,409
     - 19,401 / 25,963 and 14,716 / 65,676
   * - Router violations
     - 0
     - 0
     - 0 / 0
   * - Bench: drains and searches a kcycle, forwarding latency
     - 1000, 2000, 8
     - 1000, 2000, 8
     - the same

The bank's setup slack is below release 1.0's (+71.3 against +81.3 ps) since its placement no longer keeps the
placer's trial buffers; its hold slack at FF grew. The top's margins grew against release 1.0 at both setup and hold.

Cells and power
===============

Whole block, by ``scripts/cell_breakdown.py`` on this build (runs/release_1_1_candidate_2_cells.rst), against
release 1.0 (runs/top_final_4_cells.rst) and the first candidate (runs/release_1_1_candidate_cells.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (whole block)
     - Release 1.0
     - First candidate
     - This run
   * - logic
     - 125,586
     - 126,195
     - 126,159
   * - registers and clock gates
     - 43,482
     - 43,482
     - 43,482
   * - tie cells
     - 3,126
     - 3,126
     - 3,126
   * - clock tree
     - 9,122
     - 6,225
     - 6,194
   * - broadcast trees (planned nodes)
     - 0
     - 8,048
     - 8,048
   * - repair buffers
     - 59,395
     - 46,982
     - 48,241
   * - hold buffers
     - 32,669
     - 17,073
     - 17,399
   * - placed cells
     - 273,380
     - 251,131
     - 252,649 (-7.6% against release 1.0)

Power at the typical corner on the sign-off's workload: 386.85 mW in all; the 48 register files take 298.14 mW (the
kit's model plus the 57.60 mW that the sign-off adds at the stated 1.2 mW a macro), so the power other than the
register files is 88.71 mW against 93.66 mW in release 1.0 (-5.3%). The top added 1,259 repair buffers against the
first candidate: its ECO now reads the port budgets and the tree nodes' slews on extracted wires and freed 53 tree
nodes to repair.

Targets of this work
====================

- At most 230,000 placed cells: **missed**, 252,649 (best: 251,131 on the first candidate; ``cell_target`` in
  signoff/pending).
- Power other than the register files at most 79.6 mW: **missed**, 88.71 mW (``power_target``).
- Both levels SIGNOFF PASS on one commit: **missed** on the top's slew (above).
- Every project check passing: **missed** on one finding of the top's rule checker (above).

Layout pictures: runs/top_final_6.png and runs/bank_final_6.png, drawn from this build (``make picture``).

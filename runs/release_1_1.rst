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

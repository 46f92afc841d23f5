==========================
Release 1.0 of Greisen-STQ
==========================

Release 1.0 is commit dc9acb3. A fresh clone of that commit with an empty build folder ran ``make release``
once (108 minutes, exit 0): both levels from RTL to GDS, ``make signoff`` (the sign-off of each
level with ``--record``, the rule checker, the floorplan checker and every project check), then
``signoff run signoff/NAME.toml --release`` at the bank and at the top, each into a folder of its own, and
``make handoff`` on the same build. The clone stood beside the locked limits, so the lock check ran at every
sign-off and passed.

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

In ``make signoff`` the record check is not applicable, because ``--record`` writes the figures rather than
comparing them. The committed ``runs/signoff.csv`` did not change, and under the release bars the record check
compared every main figure with it and passed. The bank's levels check has no hardened block below it, and
no level lists a fault or a rebuilt view. The kit has no antenna rules.

Exit criteria
=============

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Criterion (requirements, exit criteria)
     - Result
     - Figures from this run
   * - One ``make signoff`` run passes at the partition and at the top
     - met
     - SIGNOFF PASS at both levels, and again under the release bars
   * - The rule script reports zero violations at both levels
     - met
     - bank 0 padding, 0 reserved-track, 0 clock-layer (14,243 padded cells, 23,896 M6 shapes, 633 clock nets
       above the last buffer level); top 0, 0, 0 (6,240 padded cells, 117,392 M7 shapes, 3,621 clock nets)
   * - The testbench measures one drain per cycle and forwarding within 8 cycles
     - met
     - 1000 drains and 2000 load searches a kcycle in the workload run, forwarding latency at most 8 cycles

Main figures
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - Setup slack, SS, 1.111 ns
     - +81.3 ps
     - +13.9 ps
   * - Hold slack, FF (SS)
     - +4.3 ps (+18.1 ps)
     - +4.0 ps (+16.3 ps)
   * - Worst setup path at SS
     - ``std_sel1`` to ``u_data.std_data_q[13]``
     - ``u_bank2/srch1_seq[4]`` to ``u_sel.hub_older[44]``
   * - Worst hold path at FF
     - ``ld0_line[31]`` to ``u_cam.g_lane[0].key_line[70]``
     - ``scan_in[23]`` to ``u_bank7/scan_in[2]``
   * - Static IR drop, VDD / VSS
     - 0.153% / 0.156%
     - 2.359% / 1.840%
   * - Power at TT on the workload
     - 44.0 mW
     - 391.3 mW (the whole block)
   * - Clock skew in the level / worst clock slew
     - 18.3 ps / 29.4 ps
     - 48.2 ps / 46.9 ps
   * - Synthesised / placed cells
     - 19,401 / 25,963
     - 14,716 / 65,676
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20 (one more proved equivalent)
     - 29 of 30, 18 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%

These equal the figures of bank_signoff_4 and top_signoff_4, since the clone rebuilt the same layouts. The
layout pictures drawn from this build (``make picture``) are byte for byte those of runs/top_final_4.png and
runs/bank_final_4.png, so no new picture is committed.

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result in this run
   * - Floorplan and scan targets
     - 13 of 13 at each level, none missed or unmeasured
   * - Scan flush
     - 3 bank chains and 27 top chains, 0 wrong bits
   * - Four-state reset
     - control outputs known in all 100 cycles after reset, RTL and synthesised netlist, both levels
   * - Equivalence of the placed netlists
     - bank equivalent in 5 s, top (banks as boxes) in 3 s, with scan_en at 0 and registers free
   * - Flat timing between registers
     - setup +17.5 ps (SS), hold +11.2 ps (FF); clock skew 54.8 ps (SS), 43.2 (TT), 48.5 (FF)
   * - IR drop of both levels added
     - 2.512% VDD, 1.995% VSS, within 3% a rail
   * - SLVT share
     - 0% of 273,380 cells
   * - Proofs of the surviving mutants
     - 5 of 5 pass, and 7 of 7 changed copies of the RTL fail them as required
   * - Hand-off views
     - HANDOFF PASS: 18 views of both levels built from this build and each read back

Not run or not covered
======================

Four checks were added or made stricter after this commit and run afterwards on the same build, from
checkouts of 925e697 (corner order) and ad99e51 (the rest). The hand-off check's corner order (99df2c8) found every clock-to-output table of both
levels in the order slow, typical, fast (bank 812 arcs, means 416.0, 299.0 and 229.8 ps; top 1916 arcs, 773.5,
557.4 and 433.8 ps), and HANDOFF PASS again. The proofs ``bank_age_order`` (925e697) and ``reset_after_grant``
(1f9a717) passed with the other five, and each of the 9 changed copies of the RTL failed its proof as
required. The equivalence of the placed netlists with the registers paired one to one (ad99e51) passed at the
bank in 50 s and at the top in 34 s, with the let-offs that its pass line names (clock gates as enables,
either polarity, coarse cells, scan_en at 0, and at the top the control rule off). None changes the design,
the flow or a layout. The register files' timing rests on the kit's single typical model, and their power on
that model plus the stated 1.2 mW a macro, so power and IR drop are estimates, as the sign-off notes.

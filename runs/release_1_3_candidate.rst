===================================
Release 1.3 candidate (c67738d)
===================================

A fresh clone of commit c67738d, with an empty build folder and beside the locked limits, ran ``make release``
(eight threads) from 03:14. The bank went to GDS; the top's final stage ended with router violations, so ``make
signoff`` never started and release 1.3 was not signed off. The same commit was built a second time in the working
tree's build folder (``t3build``, eight threads; only the top's final stage was new there, every other stage's inputs
being equal to c67738d's), and both builds came out the same. Release 1.2 (b4c4576) stays the last release.

What the candidate has over release 1.2: spare cells at both levels (floorplan document, "Spare cells"); the top's
setup margin of 30 ps; rows cut round T1's corners that end at a supply strap; a final-stage step that takes pads
back from late register taps; ECO insertions legalised with every other cell locked; stray buffers pulled back as in
release 1.2; and repair held to 280 ps in the final stage (runs/release_1_3_trials.rst gives the trials behind each).

The bank
========

The bank's layout is the one of the first spare trial (5f01cc0): the two builds and that trial gave the same
``3_place.def``, ``6_final.odb``, final DEF, GDS, netlist and SPEF (``scripts/build_compare.py``, sha256 of the final
DEF 0ae05452a8aa00de). ``signoff run signoff/stq_bank.toml`` on the candidate's build (a whole run, without
``--record``):

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off of the bank)
     - Candidate c67738d
     - Release 1.2
   * - Setup at SS / hold at FF
     - +59.0 ps / +5.6 ps
     - +71.3 ps / +7.9 ps
   * - Placed cells / cell area
     - 25,042 / 3,839.7 um2 (374 of them spares)
     - 24,530 / 3,786.2 um2
   * - Power at TT on the workload
     - 43.87 mW
     - 43.89 mW
   * - Static IR drop
     - 0.173%
     - 0.150%
   * - Router violations / DRC
     - 0 / 0
     - 0 / 0

Project checks on the candidate's bank: the rule checker 0 padding, 0 reserved-track, 0 clock-layer; the floorplan
checker 13 of 13 (starting utilisation 48.0%, 4,441 scan flops on the chains and the 44 spare flops on none); scan
flush of 3 chains; the four-state reset check; the paired equivalence of the placed netlist (374 spares and 66 tie
nets taken out after the check that no spare output reaches another cell); and the spare report:

::

   PASS share: 1.28% of the placed area, planned 1% to 2%
   PASS distance: worst 21.4 um (nand1) within 30 um
   PASS inputs tied: every spare input is on a tie net of its own group (flop and clock-gate inputs on lo_f)
   PASS outputs open: every spare output is open (tie outputs drive their own group's spares alone)
   PASS scan: no spare on a scan path (44 spare flops: SI, SE, D tied, outputs open)
   PASS unchanged: the same 374 spares, masters and places in both DEFs, FIXED in the final
   SPARE REPORT PASS stq_bank (22 groups, 374 spares, 1.28% of the placed area)

runs/bank_final_10.png is the bank's final layout with the 22 groups in orange.

The top
=======

The route stage closed clean (setup +32.9 ps, hold +8.8 ps on the flow's report, as the fourth trial). The final
stage's repair on extracted wires converged, the register taps had no pads to give back (their chains held none), and
51 tree spans still read over 280 ps after repair to 280 ps. Their split put 51 buffers into the crowded junction of
T1 and the spine, where the global routes already in memory overflowed their gcell edges by 1,402 tracks (GRT-1276):
the first detailed-route pass read 9,835 violations, 5,319 of them shorts on M6, and the step ended with 2,112. The
later clock-layer and slew rounds (6 nets, then 3 split over 300 ps) brought them down to 36 (45 markers in the last
report), and extraction refused the layout for its shorts (RCX-0577), so the stage stopped and ``make release`` with it
after 79 minutes:

::

    final: extraction refused the layout: RCX-0577
    Error: eco.tcl, 41 final: no parasitics, since extraction refused the layout; the views were written for the sign-off's report

The views written for the sign-off's report show the rest of the top as planned, though none of it is signed off: the
spare report passes on the final DEF (61 groups, 1,037 spares, 1.79% of the placed area, at most 37.1 um from any
placeable point to a spare of each kind, every input tied, every output open, none moved since placement), the
rule checker reads 0 padding, 0 reserved-track and 0 clock-layer, and the floorplan checker 13 of 13. Row
``top_final_11`` of runs/runs.csv is this stage; its slacks come from the stage's report without parasitics and mean
nothing. runs/top_final_11.png is the unsigned final layout, spares in orange.

Cause and what is left: the junction where T1 meets the spine is short of upper-layer tracks on every layout of the
release 1.2 outline with spares (global route: 28,298 to 38,284 tracks over 115% against 20,127 in release 1.2). The
final stage's span split routes new span nets through it on stale, overflowing guides. Release 1.2 closed with 38
split spans; the trials with spares left 49 to 160. Neither repair to 280 ps nor locking the placed cells was enough.
Not tried: routing the split spans with the span nets kept to their own layers, a lower route-stage split threshold
(most of the spans that the final stage splits read 180 to 240 ps on the global route), routability-driven
placement at the top, or keeping the spare groups out of the junction.

Two builds of the commit
========================

``make build-compare OTHER_BUILD=/var/cache/greisen-stq/t3build`` in the clone: the sign-off's frozen check, with
the other build's final DEF as its start, stopped at both levels with ``error run: frozen.start is the final layout
itself`` (a 'tool:' row in signoff/pending), and the byte comparison that stands in for it found every file the same:

::

    same stq_bank final/final.def: sha256 0ae05452a8aa00de, 38170139 bytes
    same stq_bank final/final.gds: sha256 1dfa58e3b7680c6c, 47842916 bytes
    same stq_top 6_final.odb: sha256 dbd7845dbacd8a57, 207055521 bytes
    same stq_top final/final.def: sha256 4365b0e6ef47ea7b, 127216282 bytes
    same stq_top final/final.gds: sha256 c83beedd7bc90acd, 205766038 bytes
    FAIL stq_top final/final.spef: missing build/stq_top/final/final.spef, /var/cache/greisen-stq/t3build/stq_top/final/final.spef
    BUILD COMPARE FAIL (2 levels, 6 files each, 1 differ or are missing)

The one failure is the top's SPEF, which neither build has, since extraction refused both layouts; the other eleven
files (placed DEF, final database, DEF, GDS and netlist of each level, and the bank's SPEF) are equal.


==================================
Release 1.3: spare cells, trials
==================================

The trials that led to release 1.3, each at eight threads unless it says otherwise. Figures are the flow's own
reports unless a sign-off run is named.

Spares, first trial (5f01cc0's flow before two fixes, build ``build_main``)
==========================================================================

The bank took 22 groups (49.1 um2, 1.28% of the placed standard-cell area, largest distance to a spare of each kind
21.4 um). ``signoff run signoff/stq_bank.toml --only structure,equiv,constrained,clocks,slack,placement,electrical,sdc``
on its final layout passed all eight checks with no setting added: setup +59.0 ps, hold +5.6 ps (release 1.2's bank:
+71.3 / +7.9 ps). The flow's own placement check had first stopped on the 44 tied clock pins of the spare flops; it
now leaves out clock pins of ``spare_*`` instances by name. A second build of the bank gave byte-identical
``3_place.def``, ``6_final.odb``, final DEF, GDS, netlist and SPEF.

The top took 72 groups. Its route stage ended with 48 router violations at x 182 to 186 um, y 119 to 125 um (the
response lanes' hub above u_bank1, 16 um from the nearest group), the final stage's mending rounds left 42, and
extraction refused the layout for two shorts. The spare report showed why the groups of the dense grids were not
where planned: the legaliser keeps cells that are not in a region's group out of the region, so the groups planned in
the hub, the notch corner and T1's south end had been pushed to the regions' edges (groups 035 and 036 ended 0.7 um
apart, planned 18.6 um apart) and no spare lay within 50 um of T1's south 60 um (60.8 to 62.4 um). Fix: a group
planned wholly inside a region joins the region's group (review row SC-6).

Spares, second trial (5f01cc0, build ``build_main``)
====================================================

61 groups, 29 of them in placement regions; at placement 2.40% of the placed area, largest distance 37.1 um. The
route stage split 509 tree spans on the global route's wires (release 1.2: 208) and routed clean; setup at route
+36.0 ps (top_route_17). The final stage then found 160 spans over 280 ps on its extraction (release 1.2: 38); their
global-route slews had been 80 to 460 ps, most of them 180 to 240 (under the route stage's 240 ps), and 116 of them
read over 300 ps once detailed-routed. Legalising the 160 new buffers moved routed cells by 1,164 um in all (largest
move 14 um), whose wires stayed behind, and the incremental route left 9,648 violations. Fix (4c2d0ec): every other
placed cell is LOCKED while the offsets, span and slew steps legalise what they insert.

Margins of release 1.2, found on its own build
==============================================

- Setup (trial build ``h_setup``, four threads): on release 1.2's route, extracted by the flow, the worst final path
  (u_bank3's ``resp_owner[1]`` to ``u_merge.drain_data[91]``) had +180.8 ps; the final stage's design repair took it,
  and each of its eight worst paths (100 to 308 ps at route), to 7 to 13 ps, by sizing two BUFx16f/BUFx12f repeaters
  on it down to BUFx2 with slew buffers behind them (+82 and +87 ps). The owner decode's buffer tree was the same at
  route and at the end. The repairs size for area where slack exceeds the setup margin (10 ps), so the top ends near
  it. With a margin of 30 ps, from release 1.2's placement: cts +31.0, route +25.8, final +33.6 ps, hold +11.1 ps at
  FF, 54,073 placed cells (57,361). Fix (dd5d8e4): ``setup_margin`` 30 at the top.
- IR drop (trial build ``h_ir``, the sign-off's grid solver run again on its own database of b4c4576 with the same
  powers and feed points): the worst VDD point was the east end of the rails of a 28 x 14 um row pocket in T1 north
  of the spine, between the squares cut round T1's corners; the rows ended 0.06 um short of the VDD strap at x 122.16
  um, so the rails ran 10.4 um past their last strap, under 1,881 cells (1.72 mW). With those rails carried to the
  strap the pocket fell to 12.4 mV and the top's worst point became u_bank3's register-file column, 2.355%; the sum
  with the bank 2.505%. Fix (4c2d0ec): a row piece cut by a corner square ends just past the nearest M5 strap.
- Skew (trial build ``h_ir``, the final stage alone on release 1.2's route, flat timing on the flow's extraction):
  the clock stage had padded the spine's register taps on placement estimates, and routed they came out about 25 ps
  late, so the banks stood at the top registers' early edge (skew at SS 76.7 ps in the sign-off, 87.4 on the flow's
  extraction). A bank pad cannot help, since banks 2 and 3 are +32.6 ps at SS and -6.4 at FF. Letting late register
  taps give back pads by the bank taps' rule took one pad each from six taps: skew at SS 64.1 ps, at FF 34.8 ps, on
  the flow's extraction. Fix (4c2d0ec).

Third trial (dd5d8e4, build ``t3build``)
=======================================

With the corner rows' new ends, the register taps' pad step, the locked legalisation and the setup margin of 30 ps,
the route stage split 205 spans and left 242 router violations, most at x 110 to 190 um, y 110 to 145 um, where T1
meets the spine; setup +45.8 ps at route. The global route had read 38,284 tracks over 115% there (second trial:
34,717; release 1.2 20,127; the setup trial without spares 20,173; the IR trial without spares 26,735). The spare
work had made the placement's pull-back of stray buffers skip every dont-touch buffer, which kept the planned
broadcast nodes and port buffers where global placement left them: 33 and 18 buffers were pulled back against 129
and 34 in release 1.2. Fix (5c6b300): only ``spare_*`` is left out by name. The run was stopped in its final stage.

The final stage alone on the second trial's route, with 4c2d0ec's and dd5d8e4's changes (six threads), repaired
clean, then split the same 160 spans; with every other cell locked the new buffers moved 280.6 um in all and the
incremental route still read 26,094, 14,830, 9,080 and 16,205 violations in its first rounds. Locking was therefore
not the whole cause: routing 320 new span nets through the crowded junction is. The run was stopped.

Fourth trial (5c6b300, build ``t3build``)
========================================

133 and 18 stray buffers pulled back at placement; the global route read 28,298 tracks over 115% (largest 144% near
(135.7, 136.8) um); 125 spans split at route; the detailed route converged to 0 violations. Setup +32.9 ps, hold +8.8
ps at route, 54,650 cells (top_route_18).

The candidate
=============

Commit c67738d held the final stage's repair to 280 ps so that fewer spans would be left for the split; the same 51
spans stayed over 280 ps and the top's final stage failed as in the fourth trial (runs/release_1_3_candidate.rst).

After the candidate: the span split at 300 ps
=============================================

The final stage alone on the candidate's route (``t6``, eight threads), with the span split's limit raised from 280 to
300 ps (a change in a scratch copy, not committed): 24 spans split instead of 51, and the step still ended with 1,159
router violations; the first slew round (10 nets) left 1,097, and the run was stopped in the second round at 74. So the
number of spans is not the cause: any net that the final stage adds is routed on global routes that already
overflow the junction's gcell edges (GRT-1276, 1,402 tracks on the candidate), and the detailed router cannot fit
it there. The next step is room at the junction before detailed routing, or an ECO route that starts from fresh
guides there, not fewer splits.

Floorplan and clocking
======================

The queue is laid out in two levels. Each of the eight banks is a hardened partition, a portrait rectangle with its
six register files in one column on the east edge and all signal pins on the west edge. The top level is an L of
eight bank copies around two vertical trunks and one horizontal spine, which carry the top's own logic and all the
wires between the banks and the ports. The notch of the L, at the north-east corner, is left to the
address-generation block. The plan ("Greisen-STQ: architecture and implementation plan", section 6) gave a first
estimate; the sizes below are derived from the bank's synthesis and from the wire budget of the placed top, and
the scripts compute them from the bank's abstract, so the top follows any change of the bank's size.

The scripts are ``flow/blocks/stq_bank/*.tcl`` and ``flow/blocks/stq_top/*.tcl``; the numbers here come from the
runs recorded in ``runs/`` (the bank's ``bank_place_*``, the top's ``top_place_1``).

The bank
--------

The bank's core holds its cells after the scan swap, one free site on each side of every padded cell (the
manufacturability rules, "Greisen-STQ: requirements", item 7), and the six register files, at 48% starting utilisation
and a height of 1.5 times the width. The margin between core and die is 1.08 um.

=================================  ==============
item                               value
=================================  ==============
cells from synthesis               19,407 (4,441 registers)
cell area after the scan swap      3,325 um2
one-site padding                   415 um2
six register files                 613 um2
core at 48%                        77.76 x 116.64 um
die                                79.92 x 118.80 um
=================================  ==============

The register files stand in one column of 6 x 16.8 um against the east edge, turned so that their pins face the
logic, with a soft blockage of 5.4 um in front of them for pin escape and hold buffers. The 1,450 signal pins sit
on the west edge on M4 and M6, on every second track, in the order of the data flow from south to north:

====================  ==============  ==============================================
group                 y in the bank   ports
====================  ==============  ==============================================
search                1 to 17 um      ``ld0_*``, ``ld1_*``, ``srch0_*``, ``srch1_*``
writes                17 to 86 um     allocation, branch, store address and data, untaint, release
control               87 um           ``clk``, ``rst_n``, ``scan_en``
read                  87 to 115 um    ``rd_*``, ``resp_*``
drain                 115 to 117 um   ``drain_rdy``, scan chains
====================  ==============  ==============================================

The bank routes M1 to M6, so its abstract blocks M1 to M6 over its whole outline and leaves M7 to the top. Its
grid has M1 and M2 rails, M5 straps in pairs every 5.12 um that run on over the register files and reach their M4
supply pins, and one VDD and one VSS M6 wire every 5.12 um on the free tracks beside a reserved M6 track. These M6
wires, across the bank's width, are its supply pins, which the top reaches from above. The bank's clock is one tree
from its ``clk`` pin, built with at most 30 ps of skew so that the bank keeps well under half of the hierarchy's
100 ps; its timing views give the tree's delay to the top (206 to 239 ps over the slew at its pin at the slow corner, 213 ps at 30 ps).

The top outline
---------------

The die is a polygon, an L, and the core is the same polygon. The router takes the notch for an obstruction, so
pins on the notch's edges stand 0.2 um inside the outline; the placement check reads the polygon's rows.

Every bank stands on a grid that the rules give: x in steps of 0.432 um (the site and the vertical track pitches
below M7) and y in steps of 8.64 um (the row height, the horizontal track pitches and five pitches of the bank's
reserved M6 tracks). On it the bank's pins fall on the top's M4 and M6 tracks and its reserved M6 tracks on the
top's. Mirrored copies (MY) keep their y. Copies flipped in y (MX or R180) cannot be used: the kit's M4 and M6
track offsets (12 nm on a 48 nm pitch, 16 nm on 64 nm) leave no origin on which both layers' pins land on track.

West to east the columns are c0, trunk T1, c1, the channel beside the notch, c2, trunk T2 and c3; south to north
the rows are r0, spine S1, r1 and r2. From release 1.2 T1 has two widths: in row r0 it keeps 88 um between u_bank0
and u_bank1, and north of the spine it is 56 um, so column c1 stands at two places, c1 in row r0 and c1n above the
spine. The notch's west edge follows c1n; the south row keeps its own plain channel between u_bank1 and u_bank2
(section "The release 1.2 outline" below gives the reasons).

============  =====  ==================  =================================================
part          set    drawn               how it follows
============  =====  ==================  =================================================
bank                 79.92 x 118.80 um   the bank's abstract
T1 in r0      88 um  88.128 um           next step of 0.432 um; width from the global route
T1 north      56 um  56.160 um           next step of 0.432 um; width from the global route
channels      10 um  9.936 um            last step of 0.432 um within 10 um (both)
T2            68 um  68.256 um           next step of 0.432 um; width from the global route
S1            72 um  79.92 um            next step of 8.64 um for row r1
r1 to r2 gap  0      2.16 um             next step of 8.64 um for row r2
die                  486.00 x 438.48 um  sum of the columns and of the rows
notch                260.06 x 239.76 um  from (225.94, 198.72): 29.3% of the bounding box
============  =====  ==================  =================================================

Banks west of their trunk are mirrored so that every pin edge faces a trunk:

==========  =====  =====================  ===========
instance    slot   lower left (um)        orientation
==========  =====  =====================  ===========
u_bank0     c0 r0  (0.000, 0.000)         MY
u_bank1     c1 r0  (168.048, 0.000)       R0
u_bank2     c2 r0  (257.904, 0.000)       MY
u_bank3     c3 r0  (406.080, 0.000)       R0
u_bank4     c0 r1  (0.000, 198.720)       MY
u_bank5     c1 r1  (136.080, 198.720)     R0
u_bank6     c0 r2  (0.000, 319.680)       MY
u_bank7     c1 r2  (136.080, 319.680)     R0
==========  =====  =====================  ===========

Releases 1.0 and 1.1 had T1 at 88 um over the whole height, S1 at 79.92 um, a die of 486.00 x 438.48 um and a
notch of 228.10 x 239.76 um from (257.90, 198.72), 25.7% of the bounding box.

The rows are also cut out of a 28 um square round each of the six inner corners where a trunk meets the spine
(T1's four, T2's two), so that only wires use them: every route between the spine and a trunk turns there, and the
repair buffers on those routes had crowded round them. With the corners beside u_bank1 and u_bank5 cleared the
detailed route fell from 1,570 violations to 2 (``top_route_6``, ``top_route_7``), and with all six to none
(``top_route_8``).

The plain channels, the one beside the notch and the gaps between stacked banks, get no rows: a row shorter than
14 um gets no tap, and a stack of rows lower than 10 um between two banks would trap cells whose wires can only
leave over a bank. The channel between u_bank1 and u_bank2 faces no pin and ends at the die's edge, so it is closed
to routing on M1 to M7; a wire that went down it could only go on across a bank.

The release 1.2 outline
-----------------------

Item 6 of "Greisen-STQ: requirements" asks for an L whose north-east notch, left to the address-generation block,
is about 30% of its bounding box; releases 1.0 and 1.1 had 25.7%. This section is the plan for the outline of
release 1.2, written before its layout runs; the placement trials named below were made to choose between the
arrangements, on placement and global route only.

**The arithmetic.** The notch's share is n_w * n_h / (W * H). The notch's height is the two bank rows above the
spine and their gap, 239.76 um, and its width the south arm's part east of the west arm. The die goal of the
specification's limits (``die_area_um2``) is a bounding box of at most 213,200 um2, so 30% needs a notch of at least 63,960 um2 and an L of at most 149,240 um2;
29% an L of at most 151,372 um2. The eight banks take 75,956 um2, so the trunks, the spine and the channels may take
at most 73,284 um2 at 30% (75,416 at 29%), against 82,457 um2 on release 1.1: T1 38,642, S1 31,004, T2 in row r0
8,109, the channel 4,357 and the gap between rows r1 and r2 345. Narrowing a part of the west arm or the spine alone
also shrinks the bounding box while the notch stays, which helps less: with T2 and the notch as they are, a
uniform T1 would have to come down to about 32 um for 29%.

**Where the wires are.** The wire budget of release 1.1's placement (``scripts/wire_budget.py`` on the placed DEF of
the release 1.1 run) put 2,111 nets across T1 north of the hub in 5,617 free tracks (38%), 2,444 across T1 in row r0
(46%), 1,881 across T2 (45%) and 2,279 across S1 east (57%, the spine's M2, M4 and M6). T1 north of the spine carries
only the four northern banks' broadcasts and responses; T1 in row r0 also carries the south pair's wires and the
register port. So T1 can lose width north of the spine, where it sets the notch's west edge, and keep it in row r0,
which lies under the spine and does not touch the notch.

**Arrangements.** Each was laid out on release 1.1's bank and synthesis (commit 06a720d's flow with the changes of
this section) to placement and global route, eight threads, in trial builds named by the arrangement. The longest
path is the Manhattan distance from the hub, T1's junction with the spine, to the farthest bank pin (u_bank3's
lowest). The cut figures are nets / free tracks (use) from ``scripts/wire_budget.py`` on each trial's placed DEF;
"hub GR" is the global route's use of M2 and M3 in the hub.

=====================  ==========  ==========  ==========  ==========  ==========
arrangement            e1          u           w           e3          e2
=====================  ==========  ==========  ==========  ==========  ==========
T1 in r0 / north (um)  88.1/52.3   56.2/56.2   60.0/60.0   88.1/56.2   88.1/56.2
T2 / S1 (um)           68.3/79.9   68.3/54.0   96.3/71.3   68.3/79.9   68.3/71.3
bounding box (um)      486.0 x     454.0 x     486.0 x     486.0 x     486.0 x
                       438.5       412.6       429.8       438.5       429.8
bounding box (um2)     213,101     187,315     208,902     213,101     208,902
notch share            29.7%       29.2%       29.4%       29.3%       29.8%
longest path (um)      --          411         450         456         452
T1 north               --          2410/3786   2233/4002   2254/3786   2322/3786
                                   (64%)       (56%)       (60%)       (61%)
T1 over the hub        --          3170/3798   3021/4021   2861/3798   2948/3798
                                   (83%)       (75%)       (75%)       (78%)
T1 under the hub       --          2621/3518   2209/3741   2322/5348   2399/5348
                                   (75%)       (59%)       (43%)       (45%)
T2                     --          2374/4211   1882/5817   1881/4211   1881/4211
                                   (56%)       (32%)       (45%)       (45%)
S1 east                --          2422/2713   2337/3584   2101/4016   2064/3584
                                   (89%)       (65%)       (52%)       (58%)
S1 west                --          1458/3026   1512/3897   2039/4330   1585/3897
                                   (48%)       (39%)       (47%)       (41%)
hub GR, M2 / M3        --          123%/108%   85%/91%     80%/78%     81%/83%
global route overflow  --          9,596 on    none        none        none
                                   M2
setup WNS at placement --          -401.6 ps   +83.1 ps    +53.7 ps    +85.6 ps
placed cells           --          41,884      42,376      47,935      42,376
=====================  ==========  ==========  ==========  ==========  ==========

- e1 did not place: at 52.3 um the well taps of T1's rows north of the spine fell under the blockages in front of the
  banks' pin edges (415 taps, DPL-0033). The tap distance of 25 um and the 5 um strips leave no tap-free end at
  that width; 56.2 um does.
- u, a uniform T1 of 56 um and the spine at 54 um, gives the smallest die, but the spine east of T1 carries 89% of
  its tracks, the hub overflows in global route and setup misses by 400 ps: rejected.
- w narrows T1 to 60 um over its whole height and widens T2 to 96 um so that the notch grows east; it routes
  globally, but T1 in row r0 rises to 59%, the hub to 85% and 91%, and T2's extra width carries nothing.
- e3 keeps the spine at 79.92 um and reaches 29.3%, within a third of a point of the window's edge.
- e2 narrows T1 north of the spine and takes one row step (8.64 um) off the spine: 29.8% in a smaller box
  (208,902 um2), no overflow, the best setup slack at placement and the fewest cells. e2 was chosen first. Its weak spot is the hub, whose M2 and M3 the global route uses at 81% and 83% (release 1.1: 65%
  and 73%); the detailed route of the chosen outline is the test of it.

The window of 29 to 31% is the project's reading of the requirements' "about 30%" (the floorplan checker holds it).
Three arrangements within the die goal and the window placed and routed globally, so the project's fallback for a
notch short of 29% (a pending row ``notch_share``) is not needed. Should e2 fail its detailed route at the hub, e3
is the next choice: the lowest use at the hub and on S1 east, at 29.3%.

e2 failed there. In both of its release runs (runs/release_1_2_candidate.rst) the spans from the spine's middle
node to T1's junction nodes, about 135 um across the hub, routed with detours and read up to 488 ps of slew after
repair. Splitting them on the routed layout broke the route. On e3's placement the global route read 208 tree
spans over 240 ps, against 576 on e2's, and 101 over 280 ps against 336 (trial build tB). **e3 is therefore the
outline of release 1.2** from the commit that follows those runs. The tables above give e3's parts; e2's differ in
S1 (63 um set, 71.28 um drawn), the die (486.00 x 429.84 um, 29.85%) and rows r1 and r2 (8.64 um lower).

The placed cells of the trials differ mainly in setup repair buffers (``rebuffer*``): 11,304 on e2, 11,888 on w and
15,311 on e3, whose taller spine lengthens the paths from the notch's registers to the west arm; e2 and w reach the
same total of 42,376 by different mixes (1,960 and 1,883 span repeaters, 2,631 and 2,521 slew repair buffers).

**Edges.** Every port group keeps the edge of requirements item 5 (table "Pins" below): load search and forward on
the west edge along the spine, store address, store data and allocation on the notch's two inner edges, drain on
the north edge of the west arm, branch, untaint, commit and the register port on the south edge. The north
edge's stretch is T1's northern width, 840 pin slots for its 359 pins (the pin table below gives each edge's slots on
the release 1.2 floorplan). The channels stay at 9.936 um.

**Planned repeaters.** On release 1.1 the ECO split 17 tree spans of 150 to 200 um whose load slew read 280 to 354
ps. A span's wire delay and slew grow with the square of its length on the trunks' M2 to M7, so the floorplan now
plans a repeater (``BUFx6f``, ``bcast_span*``) half way along every span between planned nodes that is longer than
110 um (``broadcast_max_span``; 140 um up to release 1.2, the length up to which release 1.1's spans held the slew
target). The root's end
of a span is taken at the corner of its register's region farthest from the next node, since the placer puts the
register anywhere in it. On e2 the rule planned 1,614 repeaters on spine spans and 346 on trunk spans, for 1,006
trees. A trial with the limit at 170 um (e2b, 819 repeaters) placed with setup at -114.4 ps against +85.6 ps, and
43,107 cells against 42,376: the repair's buffers replaced the planned ones and more.

At 140 um the planned repeaters did not reach the spans from the spine's nodes to T1's junction nodes, which run 117
to 145 um from the spine's east part to T1's northern centre line and, through the hub, were routed 135 to 199 um. On the
first release 1.2 run (commit 1400f9d) their load slews read 280 to 488 ps on the routed wires, and the final
stage's ECO split 128 spans; routing that split in the crowded hub left 4,616 violations, which the router did
not clear. The route stage therefore splits, on the global route's wires and before detailed routing, every tree
span whose load slew reads over 240 ps (``route_span_slew``) with a ``BUFx12f`` half way (``route_span*``). On
the same placement the global route read the tree nodes' input slews as 240 to 280 ps on 240 pins, 280 to 320 on
182, 320 to 360 on 113 and 360 to 450 on 41; the split took 576 spans, 488 of them into T1's junction nodes. The
final stage's split on the routed wires stays, for what remains over 280 ps. With the spine's spans to the
junctions split at the route stage, the detailed router still took some of them round the junctions of T1 and T2
with the spine, and the final stage then found 44 to 132 spans over 280 ps, whose buffers could not be routed
through the junctions' full gcells; planned repeaters from 110 um halve those spans before placement
(runs/release_1_2_1.rst).

The routes that follow that split can still take a net round a detour. On the trial build ``t_off`` (the clock
offsets step below, on the route of commit 09ea849) the span from ``bcast_spine6067`` to ``bcast_t16065`` was routed
123.6 um at the route stage and 194.4 um at the end of the final stage, 101.6 um apart: 565 ps at its load on the
flow's extraction, 523 ps in the sign-off, against the cells' 320. Timing repair had also left one bank output
(``u_bank5/resp_data[238]``) running 184 um to three loads at 381 ps. The flow's extraction found nine load pins
over its 300 ps, six over 320, and the sign-off's electrical check failed. The final stage therefore ends, after the
clock layers' rounds, with up to three rounds that give every load pin over 300 ps on the final wires a buffer half
way from its driver (``split_slow_loads`` in ``flow/lib/spans.tcl``: ``eco_span*`` with a ``BUFx12f`` on a tree
span, ``load_slew_eco*`` with a ``BUFx6f`` elsewhere), route the changed nets and run the clock layers' rounds again.
On a second trial of the final stage on the same route (the same trial build) the rounds split 7 nets, then 1, then
none; ``signoff run --only slack,clocks,electrical`` on that layout passed, with the worst slew 283.6 ps
(``bcast_p455402/A``, SS), setup +11.4 ps (SS) and hold +10.9 ps (FF).

**Clock.** The trunks keep their plan: the foot, the hub and T1's south tap stand on T1's centre line in row r0,
the taps of the r1 and r2 pairs and T1's head on its northern centre line; the half-way repeater between the hub
and the r1 tap now also takes the 16 um step between the two centre lines (123.98 and 108.00 um). The offsets'
bounds of 40, 30 and 20 ps are those of the flat timing (section "Clock" below and the timing constraints
document's hold budgets). The skew through the hierarchy stays
within the requirements' 100 ps and the flat-timing offsets within 40 / 30 / 20 ps; the flat timing of the release
run shows both.

**Supply feed points.** The bumps keep their 50 um grids from (17, 9) um (VSS) and half a pitch further (VDD);
the feed points follow the new outline through ``make stq_top-sources``. The register-file column of u_bank5 and
u_bank7 (x 206 to 216 um) lies 1 to 11 um from the VSS bumps at x 217 um and about 20 um from the VDD bumps at x
192 um; u_bank4 and u_bank6 keep theirs. The sign-off's IR check of the release run judges it.

Wire budget
-----------

Every bank receives about 1,025 broadcast wires (search keys 164, store address 192, store data and parity
injection 568, allocation 58, branch 14, untaint 21, release 5, reset and scan enable), 19 wires of its own
(write and read enables, read slot, scan) and sends 406 (search results 34, response 345, drain-ready 24, scan 3).
A cut across a trunk carries the broadcasts once, the response lanes, and the own wires of the banks beyond it
("Greisen-STQ: design review", DR-7).

The responses merge into three lanes, two forward lanes of about 270 wires to the spine's west end and a drain
lane of about 345. A flat merge over the eight banks brought every bank's 345-bit response to the hub, and the
detailed route stopped there (``top_route_4``). The merge is now split by where the banks stand (review row P-3):

- The four banks of T1 north of the hub feed chains of links, one link a bank, which synthesis keeps whole. The
  forward lanes run south past banks 6, 7, 4 and 5. The drain lane runs north past banks 5 and 4 and south past
  banks 6 and 7, and the two halves meet at the drain registers in T1 between rows r1 and r2.
- The four banks of the south row send their responses to a flat merge at the hub, whose forward lanes join the
  chain's at the forward registers and whose drain lane starts the northward chain. A chain past two banks would
  carry three lanes, more wires than the two responses.

The links and the hub's merge are placed free. Held in regions in front of their banks' pins they packed up to
1,800 cells into a few hundred square microns, and the router's routability estimate read 17.7 violations a net
where they lie, against 3.6 without the regions (``top_place_4``). Free, the links settle by row r1's read pins
and the merge over T1 in the spine's lowest rows, which the hub's registers leave to it.

A bank blocks M1 to M6, and M7 is vertical, so the M7 tracks over a bank can only be reached from S1 or from the
gap above the bank: the vertical capacity of the west arm is that of T1 and of the channel.

The table of section "The release 1.2 outline" gives the cuts of the release 1.2 outline and of the arrangements
tried for it; the rest of this section describes releases 1.0 and 1.1.

``scripts/wire_budget.py`` counts the nets that cross each cut in the placed DEF, traced through buffers, and the
free tracks of the layers that cross the cut outside the banks, less the reserved M7 tracks and the tracks under
supply straps (``make stq_top-budget``). The figures below are from the placement of run ``top_place_4``, with the
spine at 71.3 um; ``top_place_1`` had the flat merge:

================  =====  =====  ========  ========  ================================  ===========
cut               nets   nets   bank out  bank out  free tracks (top_place_4)         use
                  1      4      1         4                                           (4)
================  =====  =====  ========  ========  ================================  ===========
T1 north          2293   2152   826       652       5617 (M3 2673, M5 1948, M7 996)   38%
T1 over the hub   3669   3643   1302      436       5617 (M3 2673, M5 1948, M7 996)   65%
T1 under the hub  2888   2577   887       632       5336 (M3 2535, M5 1855, M7 946)   48%
T2                2032   1937   812       750       4193 (M3 1990, M5 1460, M7 743)   46%
S1 east           2412   2484   758       740       3584 (M2 1050, M4 1485, M6 1049)  69%
S1 west           1297   1032   305       0         3584 (M2 1051, M4 1485, M6 1048)  29%
================  =====  =====  ========  ========  ================================  ===========

The detailed route of ``top_place_4`` (``top_route_5``) stopped at 3,879 violations, all on horizontal layers in
the spine's lowest rows between T1 and T2, where the south row's responses and the broadcasts to T1's south half
run: their ends lie below the spine, so they keep to its bottom. The spine was then widened by one row step to
79.9 um.

Two floorplan measures keep the routes in the trunks. Each broadcast goes through a planned tree along S1 and the
trunks (below), so that it follows S1 and T2 instead of the shorter way across the south row's banks, which repair
would otherwise buffer. A placement blockage from behind the rows' end caps
to 5 um off every bank's pin edge keeps the buffers from crowding its 1,450 pins (run ``top_place_3``). Buffers
that the timed placement or repair left more than 20 um outside the box of their nets' pins, where legalisation had
pushed them out of a bank to its far side, go back to their driver.

Placement times the paths between the banks and the top with the latency that the tree will give: a bank's view
holds its own tree's delay (206 ps at SS at the smallest slew), and the top's tree gives its registers the same
delay, so placement sets it on every clock, the banks' clock pins included, and repairs setup before legalising.
With ideal clocks the timer takes a bank's clock pin early by the view's least tree delay (176 ps), so that the
bank's registers stand at the ideal latency like the top's. Release 1.0's placement set the banks' clock pins to 0
on top of that, which put the banks' registers 176 ps before the top's and made every path into a bank look that
much tighter at placement; its repair buffered every broadcast for it (21,373 setup repair buffers on release 1.0's
top).

Broadcast repeaters
-------------------

Every net of the top that reaches the pins of three banks or more (the store address and data, the search keys,
allocation, resolution, untaint and commit: about 1,150 nets) gets a tree planned at the floorplan, along the
trunks and the spine, instead of the repair's buffers. On release 1.0's layout those nets carried 19,177 repair
buffers, 17 a store signal: repair built a chain for each path in turn, of ``BUFx3`` every 20 to 40 um, on a path
of up to 450 um whose budget is about 590 ps at the slow corner.

The tree of a net has at most eight node buffers:

==========  ==================================================  ============  =========================================
node        place                                               cell          drives
==========  ==================================================  ============  =========================================
``root``    beside the net's register, where the placer puts    ``BUFx12f``   ``t1`` or ``spine``, and ``t2`` or
            it                                                                ``spine``
``t1``      where T1 meets S1                                   ``BUFx12f``   ``p45`` and ``p01``
``p45``     T1, at the height of the net's r1 pins              ``BUFx6f``    the pins of u_bank4 and u_bank5, ``p67``
``p67``     T1, at the height of the net's r2 pins              ``BUFx4f``    the pins of u_bank6 and u_bank7
``p01``     T1, at the height of the net's r0 pins              ``BUFx4f``    the pins of u_bank0 and u_bank1
``t2``      T2's head on S1                                     ``BUFx6f``    ``p23``
``p23``     T2, at the height of the net's pins                 ``BUFx4f``    the pins of u_bank2 and u_bank3
``spine``   half way along S1 between the trunks                ``BUFx12f``   ``t1`` where the net's register lies
                                                                              east of that point, else ``t2``
==========  ==================================================  ============  =========================================

A span between two planned nodes, or between a root's register region and its first node, that
is longer than 110 um gets a repeater half way, a ``BUFx6f`` named ``bcast_span*`` (section "The release 1.2
outline", planned repeaters); the ECO's split of spans still over 280 ps after repair stays as the last resort.

The driver's net keeps ``root`` and any load of the top's own logic. A pair node is left out where the net has no
pin behind it; ``t1`` stands wherever one of T1's pairs is reached, so that every bank pin lies behind at least
three node buffers (the hold budgets of the timing constraints document count on that).

Spacing and cells come from the kit's wire values and the cells' delays. On M4 to M7 a wire has 12 to 20 ohm and
0.15 to 0.19 fF a um (the kit's layer values), so a span of 120 um, the pitch of the bank rows, is about 20 fF and
1.4 to 2.4 kOhm: 14 to 24 ps of wire delay. A ``BUFx6f`` drives 23 fF in 35 ps at the slow corner and a ``BUFx4f``
in 45 ps; a ``BUFx12f`` drives 46 fF in 36 ps. A pair node drives two 44 um stubs across its trunk and the banks'
input buffers (about 17 fF, 38 ps); ``t1`` and the root drive up to two spans of about 140 um (about 45 fF), and the spine repeater a span of about
130 um to a ``BUFx12f`` (a ``BUFx6f`` there left 355 ps of slew at ``t1``'s input in the sign-off's timing of a
trial build, against the cells' 320 ps). The
longest span is the spine's, 248 um from T1 to T2, which the spine repeater halves. A store-data bit from the
notch's registers reaches u_bank6 through the root, the spine repeater, ``t1``, ``p45`` and ``p67``: five nodes of
35 to 45 ps and five spans of 14 to 24 ps, about 300 ps at the slow corner against its 590 ps. The layout stages
hold every slew to 300 ps (20 ps under the cells' own limit). The spans lie on the trunks and the spine, whose M4 to
M7 tracks outside the reserved M7 tracks carry them; the reserved tracks stay free by the rules of every routing
run.

The node buffers are inserted at the floorplan. Each but the root is given its planned place, spread over a box so
that the nodes of one kind do not pile up (the junction nodes in rows over their junction, the pair nodes across
their trunk at their pins' height), holds it through global placement and is then legalised with the rest; the
root is placed by the placer beside its register. The nodes are kept: repair may not remove or resize them, and only
adds buffers where a span still misses a slew or timing limit. Their nets are not kept, so hold repair can still
add buffers on them.

The responses take the other way: every bank output leaves through a ``BUFx6f`` at the bank's pin, in place of the
smallest buffer, since each drives tens of um of the top's wire to its lane link. On release 1.0's layout the top
added 6,242 repair buffers between the banks' output pins and the lanes' logic, 3.2 a signal, mostly for slew.

Pins
----

Each port sits on the edge that item 5 of "Greisen-STQ: requirements" names. The requirements give the scan ports
no edge, so each bank's three chains (``scan_in`` and ``scan_out`` 3b to 3b+2) leave at the die's edge nearest the
bank: from the south edge to row r2 the functional mode's 500 ps port budget was missed by 150 ps. The script finds
the ports by name and puts them on every second track of their layers, clear of reserved tracks and supply straps;
the groups of an edge share its stretch by pin count, in the order given.

==========================  ===================================================================  ======  ====  =====
edge                        ports, in order                                                      layers  pins  slots
==========================  ===================================================================  ======  ====  =====
west, S1's span             ``ld0_*`` and ``fwd0_*``, then ``ld1_*`` and ``fwd1_*``              M4, M6  722   1335
notch west-facing, 40 um    ``alloc_*``, ``sta0_*``, ``sta1_*``                                  M4, M6  251   647
notch south-facing, 120 um  ``std0_data``, the controls of both, ``std1_data``                   M5, M7  562   1869
north, T1's north span      ``drain_*``, the chains of banks 4 to 7                              M5, M7  359   840
south, T2's span            the chains of banks 2 and 3, ``scan_out[25]``                        M5, M7  13    985
south, T1's span            ``rp_*``, the other scan ports, ``rst_n`` and ``clk``, ``br_*``,     M5, M7  155   1289
                            ``untaint_*``, ``commit_*``
==========================  ===================================================================  ======  ====  =====

The store pins take only the stretches of the notch's edges nearest the hub: registers at the far end of the
south-facing edge were 560 um from the farthest bank. The top's own chain 25 ends in the east, so its output
leaves under T2.

Registers of the top's own units are held in placement regions:

==============  ==========================================================  ==================================
region          place                                                       registers
==============  ==========================================================  ==================================
spine_west      S1's west end, 40 um                                        load and forward registers
trunk1_middle   T1 between rows r1 and r2, 36 x 30 um                       drain output registers
notch_south     a 40 um band of S1 under the notch's south-facing stretch   store-data registers
notch_corner    S1 at the notch's corner                                    store-address and allocation
hub             S1 over T1 up to the notch corner, above its lowest 24 um   search-result input, select,
                                                                            branch, drain issue, write
                                                                            arbitration, parity log, the
                                                                            credit limit and injection mask,
                                                                            the allocation's write enables
                                                                            and shadows
trunk1_south    T1's south end, 60 um                                       register port, reset synchronisers,
                                                                            one reset register for each bank,
                                                                            which splits the reset's fanout
==============  ==========================================================  ==================================

The store-data registers fill a band of the spine rather than its top rows, so that their 568 broadcasts to the
west arm spread over the spine's height: in the top rows they crowded the corner of u_bank5 (4,530 gcell edges short
in the placement's global route). The drain registers stand where the drain lane's two halves meet; the way from
T2's banks to T1's north end missed by 92 ps after the tree.

Power grid and IR drop
----------------------

=====  ==================  ========  ===========  ================================================
layer  direction           width     pair pitch   use
=====  ==================  ========  ===========  ================================================
M1/M2  rails               0.018 um  row          the top's own rows
M5     vertical            0.12 um   10.56 um     over the top's rows, centred on tracks
M6     horizontal          0.16 um   10.88 um     over the top's rows, centred on tracks
M7     vertical            0.032 um  2.56 um      on free tracks, over everything
M8     horizontal          1.6 um    6.4 um       over everything
M9     vertical            1.6 um    6.4 um       over everything, supply pins
=====  ==================  ========  ===========  ================================================

The reserved M7 tracks stay free of power as well as of signals ("Greisen-STQ: requirements", item 7). Each M7
strap sits on the free track three pitches after a reserved track and two before the next, in every eighth gap
between reserved tracks (VDD) and half way between (VSS), so that neither the strap nor the enclosures of its vias
come within spacing of a reserved track; the straps take one M7 signal track in twenty. They meet the banks' M6
supply pins through V6 and the M8 straps through V7. Each strap layer joins the next one up: a connection that skips
layers over the banks leaves channels that the grid generator cannot repair. The grid generator cuts straps at every
obstruction, so the reserved tracks' obstructions are taken away for its run and laid again. V6 and V8 arrays use a
wider cut pitch than the generator draws (78 and 114 nm), as the kit's spacing needs. The manufacturability check
counts supply shapes on reserved tracks as violations at both levels.

The supplies come in through bumps, each rail on a 50 um square grid with the two rails offset by half a pitch both
ways; a bump feeds the M9 straps under its 16 um pad at four points on each. The VSS grid starts at (17, 9) um and
VDD half a pitch further, which puts bumps of both rails within about 25 um of every bank's register-file column,
where the sign-off's static IR check draws the bank's current. With the VSS grid at (50, 50) um the column c0 banks
lay 33 um from the nearest VSS bump, and the top's VSS drop at them read 2.98% (``top_final_1``); the bank's own
0.146% took the sum over 3%. On the same layout the grid at (17, 9) um read 2.36% on VDD and 2.31% on VSS, by the
sign-off's grid analysis run alone on its own database with only the feed points changed. ``make stq_top-sources``
writes the points from ``flow/blocks/stq_top/bumps.tcl`` and the floorplan's M9 straps (496 points under 56 VDD
bumps and 572 under 65 VSS bumps on the current floorplan); ``signoff/stq_top.toml`` lists them under ``[power]``.

Where a corner's square cuts a row, the row piece ends just past the M5 strap nearest to the square's edge, of
either net (``m5_strap_end`` in ``flow/blocks/stq_top/floorplan.tcl``), so the cut moves by at most about a quarter of the
strap pitch (2.64 um) and no rail runs on beyond its last strap. On release 1.2 the pieces between T1's two northern
corners (x 93.96 to 122.04 um, y 184.72 to 212.72 um) ended 0.06 um short of the VDD strap at x 122.16 um, so their
VDD rails hung 10.4 um past the strap at 111.60 um and 7.1 um before the one at 101.04 um (VSS: three straps, at
most 5.2 um); north of the spine these rows, 28 x 14 um, held 1,881 of the hub's cells (924 of them ``rebuffer*``,
1.72 mW in the sign-off's power, about five times the density of T1 just north of them), and the east end of their
rails was the top's worst VDD point, 19.3 mV (2.756%, ``rebuffer23760``). The second worst, 16.5 mV (2.354%), is
u_bank3's register-file column at the die's south-east corner, farthest from the VDD bumps, which has not moved
since release 1.1; release 1.1's top VDD figure was the same 2.354%. On release 1.1 the same rows ran 60 um between
the two corners, across five VDD straps. The narrower T1 north of the spine (56 um) put the north-east corner's
square 32 um further west, the supply of u_bank5 and u_bank7 from one side (R2-10) leaves those banks at 11.1 and
13.6 mV, and the feed points are those of release 1.1 less the notch's. With those rows' VDD rails carried on to the
strap at x 122.16 um in the sign-off's own database of b4c4576 (its VDD grid analysis run again with the same cell
powers and feed points, trial build ``h_ir``), the pocket's worst point fell to 12.4 mV and the top's worst VDD point
became u_bank3's, 16.5 mV (2.355%); with the bank's 0.150% that sums to 2.505% against 3%. The floorplan's rule has
not yet been through a whole layout run and sign-off.

The requirements (item 4) allow 3% static drop per rail across the hierarchy; the plan splits it 0.5% to the bank
and 2.5% to the top ("Greisen-STQ: design review", DR-9). The top's grid was solved with the open tools' grid
analysis on the placed top, with the sign-off's sheet and via resistances, the feed points above, each bank as
one load, and the top's own cells at the slow corner's default activity (5.1 mW):

=============  ==========  ==========  ===============
bank power     VDD drop    VSS drop    top's share
=============  ==========  ==========  ===============
20 mW a bank   0.74%       1.28%       2.5%
30 mW a bank   1.11%       1.92%       2.5%
=============  ==========  ==========  ===============

These are estimates: the banks' power is assumed, not measured, and the sign-off's ``ir`` check at the workload's
activity has not been run on the top. The worst VDD point lies at the banks of row r2, the farthest from the
bumps of the south arm.

Clock
-----

``clk`` enters at T1's south end, where the foot, a ``BUFx16f``, feeds two trunks of ``BUFx16f`` buffers that run
side by side up T1 to the hub and on east along S1. The bank trunk carries the four bank taps alone, each a
``BUFx12f`` beside a pair of banks that drives their two clock pins: its hub drives the tap of T1's south pair, a
repeater half way up T1 to a repeater at the height of row r1 for the taps of T1's r1 and r2 pairs, and the buffer in
the channel, which drives a repeater at T2's head for the tap of T2's pair, so that no wire of the bank trunk runs
more than about 150 um from its buffer. The half-way repeater came with commit c1200e7: without it the hub drove
about 330 um of wire, the r1 repeater's input slew was 124 ps at the fast corner, and on that slow edge the
sign-off's extraction put banks 6 and 7 16 ps later than the flow's, beyond the 20 ps offset that the hold budgets
allow at the fast corner (trial builds trialA and trialC, runs/release_1_1_trials.rst). The register trunk stands 4 um beside it and carries the top's own taps, also ``BUFx12f``: in each group
of the top's registers one for the registers and one for their clock gates, each placed at the centre of the pins
nearest to it. Neither trunk's buffers drive the other's long wires. The tree builder builds trees under the taps and
under the gates alone, so the trunks stay as drawn, and the rules route every net above the last buffer level on M6
and M7; the routing stage finds these nets by following the clock from its ports through every buffer, inverter and
clock gate, so the register trunk's nets and the pads' are among them (713 nets in run ``clock_pads_1``, 3,621 on the
build of commit 9b2e082, where every pad had a net of its own). A bank's registers see its pin's clock plus the tree
inside it, which its timing views give as tables over the slew at the pin: 206 to 239 ps to its latest register at
the slow corner, 103 to 118 ps to its earliest at the fast one. ``rp_clk`` has one tree from its port.

The tree builder works in two passes. The first builds the trees under the clock gates, those under the register and
bank taps and ``rp_clk``'s; the second builds the trees of the gates taps, which then see the tree behind each gate
and balance the gates' registers themselves. A gate whose registers lie far apart has a deep tree of its own, up to
120 ps behind the gate at the slow corner against about 30 ps for a tight group, and the second pass gives it an
earlier branch. Built in one pass, as before, the gates of one tap spread their registers' mean latency by 16 to 107
ps at the slow corner (trial ``clock_pads_t1``), in two passes by 8 to 25 ps (trial ``clock_pads_t4``). The second
pass also gives the buffers under the gates the size ``BUFx12f`` (408 of them); the stage gives them back the sizes
that the first pass chose for their loads, which widens the gates' spread within a tap from 3 to 19 ps to the 8 to 25
ps above and leaves the skew through the hierarchy, estimated before routing, as it was: 50.4 ps at the slow corner
(trials ``clock_pads_t3`` and ``clock_pads_t4``).

The pads are ``BUFx2`` buffers; the kit's hold buffers (``HB1xp67`` to ``HB4xp67``) would give more delay a cell,
but the layout's cell rules bar every ``xp`` cell.

- A gate whose registers come a step or more before the latest gate of its own tap gets buffers in front of its clock
  pin. Gates above their tap's upper fence (the third quartile plus 1.5 times the interquartile range of the tap's
  gates) set no target, so that one gate with a deep tree does not move every other gate of its tap. What lies
  between the taps is the taps' padding, once for a tap instead of once for each of its gates.
- Each tap then gets the nearest whole number of buffers in front that brings it to the latest tap. A tap's latency
  is the mean over its registers, the banks' counted with their trees, of the late arrival at the slow corner and of
  the early arrival at the fast corner, weighted one to two. The trunks' long wires are as slow at the fast corner as
  at the slow one while the pads and the trees speed up, so taps balanced at the slow corner alone part at the fast
  one, where the plan allows half as much (below).
- What every tap of the register trunk lacks goes in once, as a chain in front of the register trunk's foot, and the
  taps' own buffers make up the rest. On this layout the chain is empty: the register trunk's own stage and wires
  already bring its latest tap, the gates of the spine's middle, later than every bank tap, so the bank taps and the
  earlier register taps are padded up to it.

==========================================  ==============  ================
cells of the clock network                  9b2e082         ``clock_pads_1``
==========================================  ==============  ================
pads in front of clock gates                2,980           20
pads in the chain at the register trunk     --              0
pads in front of taps                       159             115
trunk buffers                               3               8
tree builder's buffers                      545             627
==========================================  ==============  ================

The taps' latencies in ``clock_pads_1`` before routing, in ps: the late arrival at the slow corner and the early
arrival at the fast one, a bank tap's with the bank's tree (to its latest register at the slow corner, its earliest
at the fast one). A gates tap's figures before padding already count the pads in front of its gates.

======================  ======================  ====  ======================
tap                     before padding          pads  after padding
======================  ======================  ====  ======================
T1 south (u_bank0, 1)   424.0 / 218.5           6     542.2 / 275.4
T1 r1 (u_bank4, 5)      478.9 / 253.7           3     540.4 / 283.3
T1 r2 (u_bank6, 7)      496.5 / 267.7           2     537.3 / 286.2
T2 south (u_bank2, 3)   511.0 / 276.8           1     534.4 / 287.2
t1_foot                 195.1 / 102.1           19    552.0 / 276.2
t1_foot_gates           246.0 / 126.0           17    565.4 / 281.6
t1_head                 344.9 / 181.5           11    543.9 / 276.8
t1_head_gates           443.7 / 228.6           6     548.5 / 277.3
hub                     351.8 / 179.9           11    555.9 / 278.8
hub_gates               436.7 / 220.1           6     547.8 / 273.2
spine_west              329.7 / 171.8           12    550.1 / 277.4
spine_west_gates        418.8 / 214.6           7     546.4 / 274.6
spine_middle            470.2 / 240.7           5     559.3 / 283.1
spine_middle_gates      545.8 / 274.3           1     559.9 / 279.7
spine_east              447.1 / 231.6           6     551.4 / 280.1
spine_east_gates        519.6 / 265.7           2     549.8 / 277.9
======================  ======================  ====  ======================

On the routed and extracted top the flat timing of both levels (``flow/checks/flat_timing.tcl``, run by hand as the
flat-timing rule runs it) reads the clock's spread over every register and register-file clock pin of ``clk`` in the
hierarchy (38,601 pins), against the 100 ps that the requirements allow, with the slack between registers:

========  =============  ==================  ====================  ====================  ==================
corner    skew, 9b2e082  skew, clock_pads_1  top's registers       banks' registers      setup / hold slack
========  =============  ==================  ====================  ====================  ==================
slow      50.0 ps        63.7 ps             497.0 to 544.3 ps     480.6 to 511.0 ps     49.3 / 25.5 ps
typical   34.7 ps        38.4 ps             361.1 to 393.6 ps     355.2 to 388.5 ps     328.7 / 17.6 ps
fast      33.7 ps        38.0 ps             283.7 to 311.7 ps     281.7 to 319.8 ps     483.2 / 11.1 ps
========  =============  ==================  ====================  ====================  ==================

On the build of 9b2e082 the slack between registers is 15.3 / 25.8, 314.1 / 17.5 and 477.4 / 11.1 ps. The top's own
final stage closes with 49.3 ps of setup and 12.1 ps of hold slack (14.9 and 6.5 ps on the build of 9b2e082).
Between a top register and a bank's registers the plan allows 40 ps at the slow corner and 20 ps at the fast corner
(the hold budgets of the timing constraints document count on the latter), and the whole hierarchy stays within the
requirements' 100 ps. In ``clock_pads_1`` the latest top register comes 54 ps after the mean register clock of the
earliest bank (u_bank7, the mean of its earliest and latest pin) at the slow corner, and the earliest top register
29.5 ps before that of the latest bank (u_bank2) at the fast corner; on the build of 9b2e082 the same figures are 40
and 27 ps. Both lie over the plan's figures: routing moves the taps' mean latencies by -10 to +13 ps at the slow
corner from the balance struck before routing (trial ``clock_pads_t6``), and within a tap the gates' registers still
spread by up to 19 ps in the blend of corners (``clock_pads_1``).

**The bank taps on extracted wires.** On the third release 1.2 candidate (commit 09ea849) routing moved the taps
apart again: the clock pins of u_bank0 and u_bank1, on T1's south tap beside the hub, read 306.7 ps at the slow
corner at the clock stage and 302.8 ps in the sign-off, while those of u_bank6 and u_bank7, at the end of the r1
repeater's trunk, went from 296.9 to 321.8 ps, and the inputs of the top's register taps came 6 to 42 ps later than
estimated. The south tap reaches its latency through six pads, whose cell delay the estimate models well; the other
taps through long trunk wires, which come out later routed and extracted. Neither the extraction rules in the
placement's estimate (about half of the difference on the register taps, none on the bank taps) nor the global
route's wires (banks 6 and 7 at 302.5 ps, the sign-off 321.8) foretold it. Flat timing then put the top's
registers 21.0 and 21.5 ps after u_bank0 and u_bank1 at FF, against 20 ps.

The final stage therefore measures, on its own extraction and before timing repair, each bank tap's offset as flat
timing defines it: at each of the flow's corners, the mean over the top's registers on ``clk`` of the middle of the
early and late arrival, less the same mean over the tap's banks with the middle of the earliest and latest clock
tree path that the bank's timing view gives for the slew at its pin (``flow/lib/clock_offsets.tcl``). A pad's delay
is the mean step between the pad buffers of the clock stage's chains on the same wires (85 steps: 20.0 ps at the slow
corner, 11.0 ps at the fast one on 09ea849's final layout). A tap gets ``BUFx2`` pads in front of it one at a time
while each pad lowers the largest share of a bound over the two corners (40 ps slow, 20 ps fast) by at least 0.25,
since the flow's extraction and the sign-off's differ by up to 8 ps at the slow corner and 6 ps at the fast one on
these trunks; the new nets are routed incrementally and extracted again before repair. On 09ea849's final layout the
step reads, in ps at slow / fast: T1 south +33.8 / +15.2 (the sign-off's flat timing: +36.0 / +21.0), T1 r1 +25.3 /
-0.2, T1 r2 +25.9 / -6.9, T2 south +39.4 / -4.5 (the sign-off: +31.7 / -7.0); it gives T1 south one pad, which
takes its largest share from 0.84 to 0.35, and the others none. On the trial build ``t_off`` (this step on the
route of 09ea849) it read +31.7 / +14.1 ps for T1 south before and +12.0 / +3.3 ps after its one pad, and flat timing
on the sign-off's extraction of that layout (``signoff run --only slack,clocks,electrical``) put the offsets of
u_bank0 at +17.9, +12.8 and +11.0 ps at SS, TT and FF (09ea849: +36.0, +25.8, +21.0) and every bank within its
bounds, with a skew of 76.2, 52.1 and 49.1 ps.

**The register taps on extracted wires.** The release 1.2 build (b4c4576) moved the register taps as well: at the
clock stage, on the placement's estimates, the taps along the spine (spine_middle, spine_east) got six and seven pads
against three and five on release 1.1, and routed, the register trunk to them came out 25 ps later than estimated at
the slow corner, against 40 ps earlier on release 1.1 (each a tap's mean in flat timing on the sign-off's extraction
against the clock stage's figure). Flat timing then put the spine's, the hub's gated and T1 head's taps 30 to 47 ps
after the banks' mean at SS and 4 to 12 ps after it at FF, and the top's registers as a whole 18 to 33 ps after the
banks at SS: the banks, balanced in the middle of the top's registers on release 1.1 (skew 52.9 ps, from a spine
register to a hub register), stood at their early edge, and the skew at SS rose to 76.7 ps, from u_bank3 (487.4 ps)
to a register under the hub's gates (564.1 ps). A pad in front of the banks cannot help there: a pad is 20 ps at the
slow corner and 11 ps at the fast one, and banks 2 and 3, +32.6 ps at SS, were -6.4 ps at FF, against 20. So the
final stage first lets each register tap give back pads of its own chain by the bank taps' rule (its offset is the
mean of its registers less the mean of all banks, and a pad out lowers it by a pad's delay), and pads the bank taps
against the top's mean as it will be. On the route of b4c4576 (trial build ``h_ir``, the final stage alone) it took
one pad each from spine_middle, spine_middle_gates, hub_gates, spine_east, spine_east_gates and t1_head, which moved
the top's mean by -8.7 ps at the slow corner and -4.8 ps at the fast one, and gave T1 south its one pad as before.
Flat timing on the flow's own extraction of both layouts (the sign-off's extraction of the trial was not run) read:

========  =========================  =========================
corner    b4c4576                    trial h_ir
========  =========================  =========================
SS        skew 87.4 ps, offsets      skew 64.1 ps, offsets
          +15.2 to +41.0 ps (over    +5.2 to +30.0 ps; setup /
          40), setup / hold          hold 38.6 / 28.7 ps
          8.7 / 28.4 ps
FF        skew 43.7 ps, offsets      skew 34.8 ps, offsets
          -4.2 to +7.4 ps; setup /   -9.3 to +2.3 ps; setup /
          hold 447.4 / 11.5 ps       hold 459.6 / 11.5 ps
========  =========================  =========================

Banks 2 and 3 remain the earliest registers at SS (+30.0 ps) and still take no pad (-7.6 ps at FF, -18.6 with one).

Scan chains in the order of the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage stitches the scan chains by place, before the tree exists, so neighbours of a chain often hang
on different leaf clock nets, and the shift-mode hold check of such a link loses the clock's derate on the part of
the tree that the two flops do not share, which hold repair then buffers. The clock stage therefore orders each chain
again once the tree is built, before its timing repair (``scan_restitch`` in ``flow/lib/scan.tcl``). The flops of one
leaf clock net stand together, nearest first; the leaf groups follow the tree depth first, so that a chain leaves the
subtree of a buffer, a clock gate or a tap only when it has visited all of its flops there; the top's taps
(``clk_tap_*``) follow one another on the shortest route from the scan-in side to the scan-out side, so a chain
crosses between taps once for each tap after its first; and a leaf group whose next link is longer than 25 um ends on
its flop with the most setup slack, since that link's wire loads the functional net on the launching QN pin. A chain
keeps its flops, its ports and its clock, and each synchroniser's second stage stays right behind its first. The first
flop's SI keeps the net from the scan-in port's buffer, every later SI takes the QN net of the flop before, the
scan-out port's buffer takes the last QN net, and link buffers left driving nothing are removed. Run
``scan_restitch_1`` ran the clock, route and final stages on a copy of the build of commit 9b2e082, with and without
the re-stitch. At the top the figures are those of its own three chains (24 to 26); the banks' chains pass through it
unchanged. Hold buffers on scan links are those whose every load is an SI pin:

==============================  =================  =================  =================  =================
final stage                     bank, without      bank, with         top, without       top, with
==============================  =================  =================  =================  =================
links between leaf nets         2,813              703                1,968              471
links between taps              --                 --                 394                17
hold buffers                    1,856              1,269              10,513             7,523
hold buffers on scan links      761                78                 3,289              582
setup / hold WNS                65.2 / 10.7 ps     72.2 / 10.8 ps     10.5 / 4.4 ps      15.6 / 13.2 ps
==============================  =================  =================  =================  =================

The scan flush passes on both final netlists of the run. A lock-up latch at each crossing between taps is not used:
the scan flush follows a chain only through buffers, inverters and scan flops, and failed on a copy of the bank's
final netlist with one ``DLLx1`` latch in a link, and the equivalence check, with registers paired one to one, gave no
answer on that copy (a register without a partner). The 17 crossings between taps are left to hold repair, which put
42 hold buffers on them.

Spare cells
-----------

Spare cells let a late change of logic be made in the metal and via layers alone once the base layers are fixed.
``flow/lib/spares.tcl`` places them in groups at a level whose setup sets ``spare_pitch``; the present layout sets it
at neither level, so it has no spares, and the settings below stand commented out in each level's setup (they ran
at commit c67738d). Where placed, spares stand apart from the logic in every count: the cell breakdown gives them a
row of their own.

A group holds 17 cells, all of kinds that the design's logic already uses, in the layout's threshold voltage (L).
A late change to control logic needs a register bit, a decode, a two-way select and a fix to a slow or weak net, and
the mix is chosen for that:

===========  ===================  =====  ==========================================================  ==========
kind         cell                 count  use                                                         inputs on
===========  ===================  =====  ==========================================================  ==========
scan flop    ``SDFHx1``           2      a register bit, of the design's own scan kind               ``lo_f``
clock gate   ``ICGx1``            1      an enable for a few new register bits                       ``lo_f``
NAND2        ``NAND2x1``          2      decodes                                                     ``hi``
AOI          ``AOI21x1``          1      a decode with a term less                                   ``hi``
two-way      ``AO22x1``           1      a select (with one of the inverters for the select's
select                                   complement)                                                 ``hi``
inverter     ``INVx1``            2      polarity, the select's complement                           ``lo_g``
NOR2         ``NOR2x1``           2      decodes                                                     ``lo_g``
OAI          ``OAI21x1``          1      a decode with a term less                                   ``lo_g``
XOR          ``XOR2x2``           1      a compare or a parity bit                                   ``lo_g``
buffer       ``BUFx6f``           1      a slow or weak net (the final stage's own slew cell)       ``lo_g``
tie cells    ``TIEHIx1``,         3      the group's own ties (``hi``, ``lo_g``, ``lo_f``)           --
             ``TIELOx1`` (2)
===========  ===================  =====  ==========================================================  ==========

The x1 sizes are the smallest that the layout's own cell list allows (it bars the weaker ``xp`` cells). A group
takes 8.26 um of row, 2.23 um2.

Each group has its own ties, and every spare input is on one of them: the flops' and the clock gate's pins
(``CLK``, ``D``, ``SI``, ``SE``, ``ENA``) on ``spare_kkk_lo_f``, the gates' on ``spare_kkk_hi`` or
``spare_kkk_lo_g``. No spare output is connected. The spare flops are therefore clocked by nothing and are in no
scan chain; the flow's own placement check counts them apart, by name, when it demands a clock on every register.

Spread
~~~~~~

The floorplan stage lays a grid over each level's core and puts a group at each grid point that a free row piece
reaches within half a pitch; a second, denser grid covers the regions of the control logic, where late changes
land, and leaves out any point within a minimum gap of one already taken.

==========================  =========================================  =========================================
setting                     bank                                       top
==========================  =========================================  =========================================
grid over the core          4 x 4, 17.6 x 29.16 um                     50 x 50 um, on the rows it meets
denser grid                 20 x 26.7 um over x 17 to 57, y 15 to      22 x 22 um over the regions ``hub``
                            95 um, where the entry control             (the select and the drain sequencer),
                            (``u_entries``) and the search (``u_cam``)  ``notch_corner`` (allocation and commit
                            placed most of their cells in release 1.2  pointers) and ``trunk1_south`` (the
                                                                       register port)
minimum gap                 8 um                                       12 um
==========================  =========================================  =========================================

The register-file column and the data lanes' strip of the bank (``u_data``, x 3 to 15 um) and the top's lanes get
the base grid only. The groups, their share of the level's placed standard-cell area and the largest distance from
any placeable point to the nearest spare of each kind are figures of each build's spare report
(``scripts/spare_report.py``, ``make spare-report``); the release record gives them. The aim is at most 30 um in a
bank and 50 um at the top, and about 1 to 2% of the placed standard-cell area. The bank's 48% starting utilisation
does not count the spares: the core is sized from the synthesised cells, and the spares are added after.

Protection
~~~~~~~~~~

No stage may remove, resize, move or connect a spare:

- global placement holds the groups at their planned places (placement status FIRM, as the top's planned
  broadcast nodes); a group planned wholly inside a placement region joins the region's group, since the legaliser
  keeps every other cell out of a region; the placement stage legalises them with the other cells and then fixes
  them (FIRM), so that no later legalisation, clock-tree, hold, ECO or fill step moves them, and the fill places
  round them;
- the placement's pull-back of stray buffers passes over ``spare_*`` by name (a spare buffer's pins are all in its
  group, so it is never a stray, but the name makes it certain);
- every spare instance and its group's tie nets are dont-touch from the floorplan on, so that timing and slew
  repair, resizing and hold buffering neither size them nor buffer or use their nets;
- the scan stitch and the clock gates' test-enable step pass over ``spare_*`` by name, and the re-stitch after the
  tree follows the chains, which hold no spare;
- the clock tree sees no spare, since their clock pins are tied.

The manufacturability padding applies to the spares like any other cell: the placement stage legalises them under
the rules' padding, which names ``SDFHx1``, ``ICGx1`` and ``AO22x1`` (five signal pins) among its masters.

The sign-off's structure and equivalence checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are in the final netlist and not in the synthesised one. Their outputs reach nothing, so equivalence,
which compares outputs and the registers that reach them, has nothing to pair them with and nothing to prove of
them; the structure check's constant outputs, undriven nets and unread inputs do not arise, since the open outputs
carry no net and every input is on a tie. No allowance is listed. On the first trial build with spares (bank, 22
groups) ``signoff run --only structure,equiv,constrained,clocks,slack,placement,electrical,sdc`` passed every one of
them with no setting added; ``constrained`` takes the spare flops' tied clock pins as constant.

The project's own checks handle them so: the paired equivalence takes the spares out of its copy of the placed
netlist after checking that no spare output reaches another cell, the scan flush leaves the spare flops out of its
count of chained flops by name, the cell breakdown gives them a row of their own, and the layout picture marks
their groups.

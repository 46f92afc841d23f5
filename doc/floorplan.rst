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
100 ps; its timing views give the tree's delay to the top (217 ps at the slow corner).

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
the rows are r0, spine S1, r1 and r2.

============  =====  ==================  =================================================
part          set    drawn               how it follows
============  =====  ==================  =================================================
bank                 79.92 x 118.80 um   the bank's abstract
T1            88 um  88.128 um           next step of 0.432 um; width from the global route
channel       10 um  9.936 um            last step of 0.432 um within 10 um
T2            68 um  68.256 um           next step of 0.432 um; width from the global route
S1            64 um  71.28 um            next step of 8.64 um for row r1
r1 to r2 gap  0      2.16 um             next step of 8.64 um for row r2
die                  486.00 x 429.84 um  sum of the columns and of the rows
notch                228.10 x 239.76 um  from (257.90, 190.08): 26.2% of the bounding box
============  =====  ==================  =================================================

Banks west of their trunk are mirrored so that every pin edge faces a trunk:

==========  =====  =====================  ===========
instance    slot   lower left (um)        orientation
==========  =====  =====================  ===========
u_bank0     c0 r0  (0.000, 0.000)         MY
u_bank1     c1 r0  (168.048, 0.000)       R0
u_bank2     c2 r0  (257.904, 0.000)       MY
u_bank3     c3 r0  (406.080, 0.000)       R0
u_bank4     c0 r1  (0.000, 190.080)       MY
u_bank5     c1 r1  (168.048, 190.080)     R0
u_bank6     c0 r2  (0.000, 311.040)       MY
u_bank7     c1 r2  (168.048, 311.040)     R0
==========  =====  =====================  ===========

The plain channels, the one beside the notch and the gaps between stacked banks, get no rows: a row shorter than
14 um gets no tap, and a stack of rows lower than 10 um between two banks would trap cells whose wires can only
leave over a bank. The channel between u_bank1 and u_bank2 faces no pin and ends at the die's edge, so it is closed
to routing on M1 to M7; a wire that went down it could only go on across a bank.

Wire budget
-----------

Every bank receives about 1,025 broadcast wires (search keys 164, store address 192, store data and parity
injection 568, allocation 58, branch 14, untaint 21, release 5, reset and scan enable), 19 wires of its own
(write and read enables, read slot, scan) and sends 406 (search results 34, response 345, drain-ready 24, scan 3).
The responses leave the bank once and are merged into three lanes: two forward lanes of about 265 wires flow to
the spine's west end, the drain lane of about 345 flows north up T1. A cut across a trunk therefore carries the
broadcasts once, the lanes, and the own wires of the banks beyond it, about 2,100 to 2,300 wires, as the design
review found ("Greisen-STQ: design review", DR-7).

A bank blocks M1 to M6, and M7 is vertical, so the M7 tracks over a bank can only be reached from S1 or from the
gap above the bank: the vertical capacity of the west arm is that of T1 and of the channel. Widths were set so
that the placed top's global route has no overflow in the trunks' middle and each cut stays under about 80% of
its trunk's own tracks.

``scripts/wire_budget.py`` counts the nets that cross each cut in the placed DEF, traced through buffers, and the
free tracks of the layers that cross the cut outside the banks, less the reserved M7 tracks and the tracks under
supply straps (``make stq_top-budget``). The figures below are from the placement of run ``top_place_1``:

================  ====  =========  ========  ========  ====  ===============================  ==================  ===
cut               nets  broadcast  one bank  bank out  top   free tracks                      M7 over banks       use
================  ====  =========  ========  ========  ====  ===============================  ==================  ===
T1 north          2293  1008       102       826       357   4659 (M3 2187, M5 1594, M7 878)  1748                49%
T1 over the hub   3669  1101       160       1302      1106  4659 (M3 2187, M5 1594, M7 878)  1748                79%
T1 under the hub  2888  1600       89        887       312   4375 (M3 2049, M5 1501, M7 825)  1748                66%
T2                2032  1148       72        812       0     3783 (M3 1774, M5 1299, M7 710)  1748                54%
S1 east           2412  1143       140       758       371   3149 (M2 921, M4 1305, M6 923)   0                   77%
S1 west           1297  372        4         305       616   3151 (M2 923, M4 1305, M6 923)   0                   41%
================  ====  =========  ========  ========  ====  ===============================  ==================  ===

The cut above the hub carries 1,302 bank outputs and 1,106 wires between top cells, where merged lanes would
need about 875 for both: synthesis builds each lane bit as a flat AND-OR over all eight banks (AO332 cells that mix
three banks), so the partial merges cannot sit beside their banks. A lane merge written as a chain in the order
of the banks along the trunks would take about 1,000 wires off this cut. The broadcast counts exceed 1,025 where a
buffered tree crosses a cut more than once.

The global route of the same placement uses the parts of the L as follows (share of the free track length):

===================  ======  ======  ======  ======  ======  ======
part                 M2 use  M3 use  M4 use  M5 use  M6 use  M7 use
===================  ======  ======  ======  ======  ======  ======
T1 north of the hub  82%     77%     57%     69%     54%     61%
hub                  61%     64%     52%     61%     49%     51%
T1 south of the hub  53%     47%     42%     41%     40%     32%
T2                   56%     37%     46%     35%     43%     32%
S1 west              38%     17%     36%     9%      32%     3%
S1 east              85%     48%     59%     41%     56%     30%
===================  ======  ======  ======  ======  ======  ======

Two floorplan measures keep the routes in the trunks. Each broadcast that reaches the south arm and another part
goes through one buffer near T2's head, so its tree follows S1 and T2 instead of the shorter way across the south
row's banks, which repair would otherwise buffer (1,007 nets). A placement blockage from behind the rows' end caps
to 5 um off every bank's pin edge keeps the buffers from crowding its 1,450 pins; while it was soft, repair packed
buffers into it, and the global route, short of tracks there, crossed the banks on M6 (run ``top_place_3``). Buffers
that the timed placement or repair left more than 20 um outside the box of their nets' pins, where legalisation had
pushed them out of a bank to its far side, go back to their driver. The trunks were widened to the sizes above in the
same run; the wire budget below is still that of ``top_place_1``.

Pins
----

Each port sits on the edge that item 5 of "Greisen-STQ: requirements" names. The script finds the ports by name
and puts them on every second track of their layers, clear of reserved tracks and supply straps; the groups of an
edge share its stretch by pin count, in the order given.

==========================  ==================================================================================  ======  ====  =====
edge                        ports, in order                                                                     layers  pins  slots
==========================  ==================================================================================  ======  ====  =====
west, S1's span             ``ld0_*`` and ``fwd0_*``, then ``ld1_*`` and ``fwd1_*``                             M4, M6  722   1031
notch west-facing, 40 um    ``alloc_*``, ``sta0_*``, ``sta1_*``                                                 M4, M6  251   657
notch south-facing, 120 um  ``std0_data``, the controls of both, ``std1_data``                                  M5, M7  562   1868
north, T1's span            ``drain_*``                                                                         M5, M7  335   1019
south, T1's span            ``rp_*``, ``scan_*``, ``rst_n`` and ``clk``, ``br_*``, ``untaint_*``, ``commit_*``  M5, M7  192   1019
==========================  ==================================================================================  ======  ====  =====

The store pins take only the stretches of the notch's edges nearest the hub: registers at the far end of the
south-facing edge were 560 um from the farthest bank.

Registers of the top's own units are held in placement regions: load and forward registers at S1's west end,
the drain output registers at T1's north end, the store-data registers along the notch's south-facing stretch, the
store-address and allocation registers at the notch's corner, the search-result input, select, branch, drain-issue
and write-arbitration registers at the hub (T1 and S1 up to 40 um short of the notch's corner), and the register
port and reset synchronisers at T1's south end.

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
ways; a bump feeds the M9 straps under its 16 um pad at four points on each. The floorplan writes these points for
the sign-off's ``power.sources`` (``make stq_top-sources``): 560 points under 60 VDD bumps and 420 under 47 VSS
bumps; ``signoff/stq_top.toml`` lists them under ``[power]``.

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

``clk`` enters at T1's south end. A trunk of ``BUFx16f`` buffers runs from there up T1 to the hub and on east
along S1, and ends in taps of ``BUFx12f``: one beside each pair of banks, which drives their two clock pins, and in
each group of the top's registers one for the registers and one for the clock gates, each placed at the centre of
the pins nearest to it. The tree builder builds trees under the taps and under the gates alone, so the trunk stays
as drawn, and the rules route every net above the last buffer level on M6 and M7. A bank's registers see its pin's
clock plus the tree inside it, which its slow timing view gives as a table over the slew at the pin (206 to 239 ps;
213 ps at the 30 ps that the taps give). After the trees are built, each clock gate whose registers come early gets
buffers in front of its clock pin until their mean latency reaches that of the latest gate, since the tree builder
balances no gate's tree against another's; then each tap gets buffers in front until the mean latency of its
registers, gated ones and the banks' counted with their own trees, equals the latest tap's. ``rp_clk`` has one tree
from its port.

On the placement of run ``top_place_3`` (``top_cts_3``) the top's registers on ``clk`` lie between 550 and 608 ps at
the slow corner and the banks' registers at about 580 to 590 ps, so the clock spreads by about 60 ps over the
hierarchy, against the 100 ps that the requirements allow. Without the gates' padding the top's registers spread from
525 to 665 ps. These figures are before routing.

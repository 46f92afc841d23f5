Top, route of the chained lanes (top_route_5)
=============================================

The clock and route stages of ``make stq_top-route`` on the kept placement of ``top_place_4`` (commit 513a859, eight
threads). The clock stage met setup (+32 ps, hold +3.3 ps, 55,649 cells). The route stage's global route had no gcell
edge short of tracks, with 5% of the die over what detailed routing fills and the tightest gcell at 146%, near
(241.7, 117.4) um.

The detailed router went from 61,181 violations after its first pass to 3,761 after eight, and stopped at 3,879
(``DRT-9910``: 3,624 to 3,570 in its last 16 passes). ``top_route_4``, with the flat lane merge, stopped at 9,489.

==========================  ===============  ===============
figure                      top_route_4      top_route_5
==========================  ===============  ===============
router violations           9,489            3,879
shorts among them           3,138            1,123
routed setup WNS            -622 ps          -44 ps
routed setup TNS            -38.8 ns         -0.70 ns
hold WNS                    +10.9 ps         +8.1 ps
cells                       61,150           62,167
==========================  ===============  ===============

Where the violations are
------------------------

By type: 1,633 end-of-line keep-outs, 1,123 shorts, 667 end-of-line spacings, 197 cut spacings, 156 metal
spacings; by layer M4 1,630, M2 1,274, M6 504, all horizontal. Almost all lie in a band along the spine's lowest
rows, y = 100 to 140 um, from x = 160 to 340 um: 1,198 in the 20 um square at (280, 120), 728 at (240, 120) by
the mouth of the closed channel, 372 at (260, 120) and 323 at (300, 120). They touch 1,760 nets, none of them more
than 23 times, so the band is short of horizontal tracks as a whole. It carries everything that runs between T2
and the hub or T1's south half: the south row's responses from T2 to the hub's merge, and the broadcasts to
u_bank0 and u_bank1, all of which keep to the spine's lowest rows because their ends lie below the spine.

Setup at the routed stage: ten ends fail. The worst are the age compares at the hub from u_bank3's search results
(-44 ps, 447 um; the path takes 26 ``BUFx6f`` repeaters, 634 ps, against 159 ps that its length would need at the
best repeater spacing), a branch input into the hub (-41 ps), the drain lane from u_bank3 (-36 ps), the top's chain
25 to its output at T1's foot (-34 ps) and a forward lane bit from u_bank3 (-18 ps).

What followed
-------------

The spine grows from 71.3 to 79.9 um (``spine_height`` 72), for more horizontal tracks in that band, and chain 25's
output moves under T2, where the chain ends. The run was not taken to the final stage.

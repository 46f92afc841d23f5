Top, route with the 80 um spine (top_place_5, top_route_6)
==========================================================

``make stq_top-route`` at commit aacf9f5, eight threads: the spine grown from 71.3 to 79.9 um (die 486.0 x 438.5 um,
notch 25.7%) and chain 25's output moved under T2, after ``top_route_5`` stopped at 3,879 violations in the spine's
lowest rows.

=========================================  ===============  ===============
figure                                     top_route_5      top_route_6
=========================================  ===============  ===============
placed setup WNS / TNS                     -66 / -1.05 ns   -604 / -6.85 ns
setup WNS after the clock stage            +32 ps           -71 ps
global route: tracks over 115%            62,078           42,937
router violations                          3,879            1,570
routed setup WNS / TNS                     -44 / -0.70 ns   -121 / -1.48 ns
hold WNS                                   +8.1 ps          +5.7 ps
cells                                      62,167           60,265
=========================================  ===============  ===============

The detailed router went from 65,684 violations after its first pass to 1,255 after thirteen and stopped at 1,570
(``DRT-9910``, 1,286 to 1,392 in the last 16 passes). The band in the spine's lowest rows is clean now. 1,010 of the
1,537 listed violations lie in the 20 um square at (160, 120) um, at the corner of u_bank1 where T1 meets the spine,
and most of the rest at the same corner of u_bank5 (y 180 to 220 um); 509 on M2 and 483 on M4. Every route between
the spine's east part and T1 turns at these two corners, and the placement had put repair buffers right into them:
343 cells in the 10 um square at (160, 120), 189 of them ``rebuffer`` and 129 ``load_slew`` cells, with six of the
split buffers that were meant for T2's head.

The placed WNS of -604 ps was a search key to u_bank2 through a split buffer at T2's head (``BUFx4``, kept from
repair): 443 ps on its own output net. The routed misses are the release slot into u_bank3 and u_bank2 from the hub
(-121 ps, 377 um), the drain lane from u_bank3 (-72 ps) and branch inputs into the allocation (-69 ps).

What followed
-------------

The rows round both corners are cut out of a 28 um square, so that no cell stands where the routes turn, and the
split buffers are ``BUFx12f``. On that floorplan the placement read WNS -32 ps, TNS -0.04 ns (``top_place_6``). This
run was not taken to the final stage.

Top, first route through make: detailed routing does not close (top_route_3)
============================================================================

The route stage ran through ``make stq_top-route`` on ``top_cts_3`` (placement density 0.55). Global routing left 5
overflowing gcell edges, all horizontal edges of capacity 0 at the access of u_bank5's search pins next to the hub
(usage 1 each); the stage accepts up to 8 such edges (``route_overflow_limit``) and goes on. Repair on the global
routes took setup from -428 ps (1,216 ends) to -58 ps (68 ends) in six minutes and added 87 hold buffers; after it
the incremental route left 3 such edges.

The detailed router then stopped after five rounds with 104,941 violations, the count rising from 65,702 to
121,493 between passes:

========================  ======
violation (layer)         count
========================  ======
short (M3)                9,737
end-of-line keep-out M5   8,570
short (M5)                7,676
end-of-line keep-out M3   7,558
end-of-line keep-out M4   7,547
short (M7)                6,204
short (M2)                5,983
========================  ======

They lie along T1 from y = 80 um to 320 um, 27,000 of them in the 40 um square at the hub (x 120 to 160, y 160 to
200), and 7,800 at T2's head. The global route had warned of it: 7% of the die asked for more than detailed routing
can fill, up to 155% at the hub, with 32,215 tracks over 115%. Zero overflow in the global route's capacity model is
therefore not enough at this top; that figure has to come down as well.

=====================  ===========================
figure                 top_route_3
=====================  ===========================
setup WNS / TNS        -208 ps / -8.40 ns (routed)
hold WNS               +9.5 ps
cells                  63,399
router violations      104,941
=====================  ===========================

The worst ends after routing are the store-data broadcast from ``u_wr.std_data_q`` to the banks of the west arm
(-208 ps), the select's ``hub_seq`` to ``last`` and ``rd_slot`` (-144 ps) and the banks' chain outputs (-160 ps).

Next step: spread the top's cells (placement density 0.35 gave 12,379 tracks over 115% and 2 overflowing edges);
a T1 of 100 um at that density made it worse (42,137 tracks over 115%, 2,568 edges).

Bank, first routed runs (bank_final_1, bank_place_3, bank_final_2)
====================================================================

The placement of bank_place_2 (commit 37a1841) was taken on through the
clock tree, routing and the final stage, and the routed layout was timed by
``signoff run --only slack,electrical``.

.. image:: bank_final_1.png
   :width: 300

bank_final_1 routed with no violations left after eight router
iterations. Its slack passed at every mode and corner (setup +100 ps, hold
+4.9 ps by sign-off's own extraction), but the electrical check failed:

::

   fail port_buffers: 649 ports meet logic with no buffer or pad between

The flow now puts a buffer on every input and output after the scan stitch
and keeps those buffers out of later repairs, which had removed one of them
(``rel_slot[1]``) in a first try. With that, bank_place_3 and bank_final_2
passed both checks.

=============================  ==============  ==============
Figure                         bank_final_1    bank_final_2
=============================  ==============  ==============
Setup WNS at placement         +56.1 ps        +41.0 ps
Cells after the final stage    23,771          24,953
Cell area                      3,625 um2       3,694 um2
Utilisation                    49.0%           49.8%
Router violations              0               0
Setup WNS, flow's extraction   +95.1 ps        +77.1 ps
Hold WNS, flow's extraction    +3.2 ps         +6.3 ps
Sign-off setup slack           +100.1 ps       +80.7 ps
Sign-off hold slack            +4.9 ps         +5.5 ps
Sign-off electrical            FAIL (ports)    PASS
=============================  ==============  ==============

In bank_final_2 the clock tree had 207 to 221 ps of latency and 14 ps of
skew, and hold repair in both modes added 2,124 buffers. Paths through the
SRAMs rest on their typical-only timing view with the constraints' 10%
derate, so those figures are estimates.

bank_final_3 is bank_final_2 with the 570 clock nets above the last buffer
level held to M5 and M6 in routing, as the manufacturability rules ask. Of
their wire, 2,260 um lie on M5 and M6 and 56 um on M2 to M4, in stubs at the
pins. The router left no violations; the flow's own extracted timing read
+81.5 ps of setup and +6.2 ps of hold slack. Sign-off was not run on it.

Not run: the rest of sign-off (routing, DRC, LVS, IR drop, power, clocks,
the bench and equivalence), the timing views and LEF for the top, and the
manufacturability checker, whose DEF reader stops at the final ``END
DESIGN`` line of these DEFs.

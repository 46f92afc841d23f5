Bank, placement with untaint registered (bank_place_2)
=======================================================

The bank at commit 37a1841, whose untaint fields pass one register stage
before they reach the entries, through synthesis, floorplan and placement
with the same flow and settings as bank_place_1.

.. image:: bank_place_2.png
   :width: 300

Synthesis gave 18,646 cells, 4,113 of them registers, 3,369 um2 and 526
clock gates. After the scan swap the cells take 3,175 um2, their padding
406 um2 and the SRAMs 613 um2, so the core at 48% is 76.36 x 114.75 um (die
78.52 x 116.91 um). The three scan chains hold 1,371 flops each.

=============================  ==============  ==============
Figure                         bank_place_1    bank_place_2
=============================  ==============  ==============
Cells (no taps, no fill)       20,599          20,765
Cell area                      3,311 um2       3,332 um2
Utilisation                    45.8%           45.7%
Setup WNS (SS, func)           -112.1 ps       +56.1 ps
Setup TNS                      -9.46 ns        0
Hold WNS (ideal clocks)        -10.3 ps        -9.6 ps
Global-route overflow          0               0
Die above 100% of routable     4.8%            1.4%
=============================  ==============  ==============

The untaint group is gone from the list. The worst paths are now the
search's, from the edge-2 key registers to the edge-3 results:

========  =====  ====================================  ============================
Slack     Depth  Start                                 End
========  =====  ====================================  ============================
56.1 ps   19     ``u_cam.g_lane[0].key_seq[0]``        ``u_cam.srch_seq[4]``
66.8 ps   19     ``u_cam.g_lane[0].key_seq[0]``        ``u_cam.srch_seq[0]``
68.1 ps   1      ``u_data.resp_data[242]``             ``resp_data[242]`` (port)
68.6 ps   18     ``u_cam.g_lane[0].key_mask[23]``      ``u_cam.srch_seq[6]``
69.2 ps   22     ``u_cam.g_lane[0].key_seq[2]``        ``u_cam.srch_seq[9]``
========  =====  ====================================  ============================

Slack is at the slow corner with 5% derates and 33 ps of setup uncertainty,
on ideal clocks and wires estimated from the placement. The tightest gcells
are still at the west pin edge, at 118% of what detailed routing can fill.

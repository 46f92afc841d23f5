Top, placement with the hub's input register (top_place_2)
===========================================================

Run ``top_place_1`` showed the select and read grant missing by up to 587 ps: the search results of all eight
banks crossed up to 350 um and then some 20 levels of logic in one cycle. The RTL (commit 424bfdc) now registers
every bank's search results at the hub's inputs and gives the select and grant the next cycle, so forwarding
takes 8 cycles. The top was synthesised again (11,860 cells, 3,079 registers) and placed with the same block scripts
(commit 4919a93), bank views and stage copies as ``top_place_1``; the hub's region now holds 795 registers. The
clock stage ran on the placement as a trial, with the top's trunk, taps and padding.

Results
-------

=================================  ====================  ====================
figure                             top_place_1           top_place_2
=================================  ====================  ====================
cells after placement              48,076                48,279
setup WNS at placement, func SS    -840.9 ps             -830.7 ps
failing endpoints at placement     193                   79
``u_sel`` among them               93 (worst -587 ps)    1 (worst -35 ps)
setup WNS at placement, shift SS   -3068.7 ps            +984.4 ps
global-route overflow              1,803 edges           16,668 edges
cut above the hub                  3,669 nets (79%)      3,983 nets (85%)
after the clock stage, func SS     -371 ps / -7.6 ps     -107 ps / +23 ps
(setup / hold)                                           (-126 ps in the stage's
                                                         own report)
failing endpoints after it         not counted           64
top registers' clock latency, SS   500 to 700 ps         450 to 650 ps
clock skew between joined          238 ps                190 ps
registers, SS
=================================  ====================  ====================

The shift mode now meets: the constraints no longer bound the scan enable's path into the rp_clk registers by one
core period. The placement's worst endpoints are still the inputs of the banks in T1's south row, where the
placement stage left a weak buffer on a long broadcast (it repairs slew and long wires only); the clock stage's
repair takes them out. What fails after it:

=======================================  =====  =======  ============================================================================================
endpoints                                count  worst    cause
=======================================  =====  =======  ============================================================================================
``scan_out`` ports                       15     -107 ps  bank chains routed through the top to T1's foot, held to the functional 500 ps output budget
``u_alloc.lane_we`` and ``lane_shadow``  37     -64 ps   branch inputs from the south edge into the allocation stage at the notch's corner
inputs of u_bank2, 3, 6 and 7            12     -75 ps   broadcasts to the far banks of both arms
=======================================  =====  =======  ============================================================================================

The 550 new hub registers sit where T1 meets S1, and the eight banks' search results converge there: the overflow
grew to 16,668 gcell edges, worst at the hub's north-east corner beside u_bank5's search pins (354%), and the cut
above the hub carries 3,983 nets, 85% of T1's tracks. The hub's region and T1's width are the next floorplan
changes to weigh; the merge of the response lanes in the order of the banks (the floorplan document, wire budget)
would free about 1,000 tracks on that cut.

What was not run
----------------

No detailed routing, extraction or sign-off run; the clock figures are before routing, and the scan chains of the
top are not stitched.

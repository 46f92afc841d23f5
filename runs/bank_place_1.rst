Bank, first placement (bank_place_1, bank_cts_1)
==================================================

The first run of the bank's RTL (commit 43ac868) through synthesis,
floorplan and placement, with the functional and shift constraints of the
bank, and a clock tree run on the same placement to see which misses repair
closes. The timing target stays at 1.111 ns. A second build of the same
commit gave the same netlist and the same placed figures.

.. image:: bank_place_1.png
   :width: 300

Size and floorplan
------------------

Synthesis gave 18,537 cells, 4,072 of them registers, and 3,353 um2, with
520 ICGx1 clock gates over 3,538 register bits. After the scan swap the cells
take 3,156 um2, their one-site padding 402 um2 and the six SRAMs 613 um2, so
the core at 48% starting utilisation is 76.14 x 114.21 um (die 78.30 x
116.37 um, portrait 1.5:1). The SRAM column stands on the east edge, pins
facing west, with a 5.4 um soft blockage in front of it; the 1,459 signal
pins sit on the west edge on M4 and M6 in data-flow order.

============================  ==============  ==============
Figure                        bank_place_1    bank_cts_1
============================  ==============  ==============
Cells (no taps, no fill)      20,599          24,153
Cell area                     3,311 um2       3,620 um2
Utilisation (cells, taps,     45.8%           49.3%
SRAMs over the core)
Setup WNS (SS, func)          -112.1 ps       -92.6 ps
Setup TNS                     -9.46 ns        -7.97 ns
Failing endpoints             121             50
Hold WNS                      -10.3 ps        +5.6 ps
                              (ideal clocks)
Global-route overflow         0               not run
============================  ==============  ==============

Slack is at the slow corner with the constraints' 5% derates and 33 ps of
setup uncertainty. At placement the clocks are ideal and the wires are
estimated from the placement. The clock tree had 206 to 222 ps of latency
and 16 ps of skew; hold repair in both modes added 2,805 buffers.

Congestion: the global route ended with no overflow after two extra
iterations (6,975 tracks over in the first pass). It used 30% of the
tracks, 38% on M4. The tightest gcells are at the west pin edge, at 118% of
what detailed routing can fill, and 4.8% of the die is above 100%.

Failing paths
-------------

At placement two groups miss (``build/stq_bank/reports/place.paths.tsv``).

=====  ========  =====  ================================  ==================================================
Ends   Worst     Depth  Start                             End
=====  ========  =====  ================================  ==================================================
96     -112.1    16-18  ``untaint_slot[2]`` (input,       ``u_entries.entry_data_taint[*]``,
                        650 ps budget)                    ``entry_addr_taint[*]``,
                                                          ``g_entry[*].data_untainted``, ``addr_untainted``
25     -58.0     18-22  ``u_cam.g_lane[1].key_mask[29]``  ``u_cam.srch_seq[*]``, ``srch_slot[*]``,
                        and ``key_line[*]`` (edge-2 keys) ``srch_block[*]`` (edge 3)
=====  ========  =====  ================================  ==================================================

The untaint path takes 650 ps of input budget, then the slot decode, the
10-bit sequence and 4-bit generation compares and the taint update, 16
cells deep and about 70 um across the core: 511 ps of logic and wire
against 428 ps left after uncertainty and setup. The constraints count the
untaint fields as registered at the bank's edge, but the bank applies them
to the entries in the cycle they arrive. Repair after the clock tree gained
20 ps on it, and the group still misses by 90 to 93 ps (all 50 ends that
miss after the tree are in this group).

The search path runs from the key register through the byte-overlap test,
the candidate and age-matrix select and the 24-way sequence mux to the
edge-3 registers. Its key register fans out to all 24 entries through one
BUFx2. Timing repair after the clock tree closed this group completely.

What follows
------------

The untaint fields must either be registered at the bank's input, as the
store-address and store-data fields are (one cycle more from untaint to
the entry, to be checked against the visibility rule), or reach the bank
with a budget that leaves the compare a full cycle. The RTL change is the
one that keeps the constraints as they are. The search path needs no RTL
change at this size.

The placed DEF passed ``signoff run --early`` (lock, taps, sdc,
constrained, exceptions; ideal clocks, no parasitics). Not checked in these
runs: routing, extracted timing, the fast corner after routing, IR drop and
the manufacturability checker.

==============================
Greisen-STQ: integration notes
==============================

The chip places Greisen-STQ as one hard block, ``stq_top``. It is an L of 486.00 x 438.48 um whose north-east
notch is left to the address-generation block, and it holds eight copies of the hardened bank ``stq_bank`` and the
top's own logic. The block routes M1 to M7 and carries its supply grid on M8 and M9. This note gives what the chip
team needs to place, route, time, power and test it. Port functions and timing rules are those of "Greisen-STQ:
specification", and the port budgets are those of "Timing constraints", section Top level.

Figures below name the run they come from (``runs/``) or the command that gives them.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff`` from the finished databases of
``build/stq_bank`` and ``build/stq_top``. ``HANDOFF_SOURCE=FOLDER`` takes the databases from a copy of those two
folders instead. Every view is read back before the target passes: LEF, Liberty, netlist, SPEF and SDC by the
layout tool, and the GDS by KLayout, which lists its cells and layers. The written SDC of each mode must give the
same worst slacks and constraint gaps on the netlist and SPEF as the source constraints give on the database. The
results stand in ``build/handoff/check.txt``, one line a view, and any missing, empty or failing view fails the
target.

=========================================  ===================================================================
file                                       contents
=========================================  ===================================================================
``stq_top.gds``                            the top with the eight banks' layouts (KLayout merges the bank's
                                           GDS where the top's own lacks it)
``stq_bank.gds``                           the bank
``stq_top.lef``, ``stq_bank.lef``          abstracts (below)
``stq_top_CORNER.lib``                     the top as one cell in the functional mode, ``slow``, ``typical`` and
                                           ``fast``, each written in a session of its own from the constraints
                                           without port drivers; ``scan_en`` is held at 0, so these views have no
                                           arc on ``scan_en``
``stq_top_shift_CORNER.lib``               the top as the same cell in shift mode, the same three corners, each
                                           written in a session of its own from the shift mode of the same
                                           constraints without port drivers, with the bank's view of that corner;
                                           these add the setup and hold checks of ``scan_en``
``stq_bank_CORNER.lib``                    the bank, the same three corners, as the top's layout read them
``stq_top.v``, ``stq_bank.v``              final netlists; ``stq_top.v`` instantiates ``stq_bank``
``stq_top.spef``, ``stq_bank.spef``        parasitics of the final stage
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    constraints of each mode, written from ``constraints/LEVEL.sdc`` on
                                           the final database with the reference pins of the port budgets
                                           written out, so they need none of the sign-off's procedures
=========================================  ===================================================================

The check also holds each set of the top's Liberty views, functional and shift, to slow above typical above fast
in every clock-to-output table, so a view written with another corner's delays loaded fails. In each shift view
it requires an arc on ``scan_en`` and on every bit of ``scan_in`` and ``scan_out``, counted twice: by the layout
tool on the view it has read back, and by the check on the file's timing groups. ``check.txt`` gives both counts,
by arc type and clock.

Timing shift at the chip
------------------------

The functional views cannot time the shift: the top's functional constraints hold ``scan_en`` at 0 by case
analysis, so the paths from ``scan_en`` to the scan flops and the clock gates' test enables are cut, and those
views have no arc on ``scan_en``. They do have the ``scan_in`` and ``scan_out`` arcs. For shift, the chip's
timing reads ``stq_top_shift_CORNER.lib`` in place of ``stq_top_CORNER.lib``, one corner a session or a scene a
corner, as for the functional views. The cell, its pins and their names are the same in both; only the library
name differs (``stq_top_shift_slow`` and so on). In those views:

- ``scan_in[N]`` has setup and hold checks to the clock of its chain, ``clk`` for chains 0 to 25 and ``rp_clk``
  for chain 26 (section Scan), and ``scan_out[N]`` clock-to-output arcs from that clock.
- ``scan_en`` has setup and hold checks to both ``clk`` and ``rp_clk``, since it reaches the scan flops and clock
  gates of both clocks. The chip's shift constraints must not hold it at a constant.
- Every other arc is that of the functional view of the same corner. On a build of commit f243f52 (both
  levels), ``make handoff`` wrote shift views that differ from the functional ones only in the four ``scan_en``
  checks, the last digits of the ``clk`` pin's minimum period and pulse width, and the ``same_signal``
  attribute, which the functional views give seven of the readies and the shift views do not.

The views were written with both clocks at the shift mode's 10 ns. The chip's own shift constraints set the
clock periods and the budgets of the scan ports at the chip. ``stq_top_shift.sdc`` holds the top's own shift
constraints, for timing the top's netlist and SPEF in place of the Liberty views.

The kit's extraction rules hold a single model, so one SPEF a level serves every corner. The sign-off extracts the
same layout again with its own via resistances, so its parasitics differ a little from the hand-off SPEF.

Every Liberty file, at both levels and every corner, rests on the register file's single typical timing model
(section Register file model). So do the slacks, power and IR drop quoted here, which are estimates for that
reason. The SDC carries the 10% derate that stands in for the missing corners. The LEF, GDS, netlist and SPEF do
not depend on the model.


Outline and notch
=================

The die and the core are the same polygon. Its corners, in um from the block's origin, are (0, 0), (486.000, 0),
(486.000, 198.720), (257.904, 198.720), (257.904, 438.480) and (0, 438.480). The notch is 228.10 x 239.76 um from
(257.904, 198.72), 25.7% of the bounding box (floorplan checker on ``top_place_7``). The address-generation block
gets the whole notch. The top draws nothing inside it on any layer, and the top's LEF blocks no layer there.

The LEF gives ``SIZE 486 BY 438.48``. The supply rails along the south and north edges, with the ends of the M5
and M9 straps and the vias on them, stand up to 0.023 um outside the outline, so the GDS reaches from (0, -0.023)
to (486, 438.503) um (``make handoff`` on the databases of ``top_final_3``). The LEF's blockages follow that
extent, and a block placed against either edge needs that clearance.

The top's tracks and its reserved M7 tracks count from its own origin. Placed in R0 with its origin on a grid of
8.64 um in x and y, every track of the top lies on the chip's grid, provided the chip keeps the kit's track
offsets. 8.64 um is the least common multiple of the site width (0.054 um), the vertical track pitches below M7
(0.036 and 0.048 um) and five M7 pitches (0.32 um) in x, and of the row height (0.27 um) and the horizontal track
pitches (0.048 and 0.064 um) in y. Mirrored placements shift the reserved tracks' phase and were not worked out.


Pins
====

Every signal pin is a 0.4 um deep rectangle at the outline. Pins on the notch's edges stand 0.2 um inside it,
since the layout takes the notch for an obstruction. Each group keeps the edge that "Greisen-STQ: requirements",
item 5, gives it. The figures are from ``build/handoff/stq_top.lef`` (``top_final_3``).

=====================  ====================================  ==============================================  ======
edge                   span (um)                             ports                                           layers
=====================  ====================================  ==============================================  ======
west                   y 120.8 to 196.6                      ``ld0_*``, ``fwd0_*``, ``ld1_*``, ``fwd1_*``    M4, M6
notch, west-facing     x 257.30 to 257.70, y 200.7 to 236.5  ``alloc_*``, ``sta0_*``, ``sta1_*``             M4, M6
notch, south-facing    y 198.12 to 198.52, x 259.9 to 375.4  ``std0_*``, ``std1_*``                          M5, M7
north                  x 81.9 to 165.8                       ``drain_*``, ``scan_in`` and ``scan_out`` 12    M5, M7
                                                             to 23
south, under trunk T1  x 81.9 to 165.4                       ``rp_*`` and ``rp_clk``, ``scan_en``, the       M5, M7
                                                             other scan ports, ``clk``, ``rst_n``,
                                                             ``br_*``, ``untaint_*``, ``commit_*``
south, under trunk T2  x 339.9 to 399.1                      ``scan_in`` and ``scan_out`` 6 to 11,           M5, M7
                                                             ``scan_out[25]``
=====================  ====================================  ==============================================  ======

The supply pins ``VDD`` and ``VSS`` are the top's M9 straps (below). The east edge of the south arm and the north
edge of the notch carry no pin.


Blockages and routing over the block
====================================

The top's LEF blocks M1 to M9 and the implant and well layers over the L, and leaves the notch free. On M7 it
leaves a strip open along each reserved track (one track in five, "Greisen-STQ: requirements", item 7), so that
the chip can run its own buses across the block there:

- The reserved M7 tracks lie at x = 0.016 + 0.064 k um with k mod 5 = 2, from the top's origin (x = 0.144, 0.464,
  0.784 um and so on, every 0.32 um), over the whole height of each arm. There are 1,519 of them.
- The open strip is the track's 0.032 um wire and its 0.032 um spacing on both sides, 0.096 um in all. The top's
  router keeps that spacing from a wire-wide obstruction on each reserved track, and the rule checker found no
  shape on a reserved track (``top_final_3``).
- M6 below and M8 above are blocked, so a bus on a reserved track cannot change layer inside the outline. It
  enters and leaves at the edges.

No other layer is open over the block. M8 and M9 carry the top's grid, and M1 to M7 its signals.

The bank's abstract
-------------------

The bank is used only inside the top, but its views are part of the hand-off for a rebuild of the top.
``stq_bank.lef`` is 79.92 x 118.80 um, class BLOCK, with 1,450 signal pins on its west edge on M4 and M6 and its
supply pins as one VDD and one VSS wire on M6 every 2.56 um across its width. It blocks M1 to M6 over its whole
outline and leaves M7 to the top. The bank keeps its own reserved M6 tracks free (y = 0.016 + 0.064 k um with
k mod 5 = 2 in the bank's coordinates), but its abstract blocks them with the rest of M6, so nothing above uses
them.

The top places the banks on steps of 0.432 um in x and 8.64 um in y, so that their pins and reserved M6 tracks fall
on the top's tracks. Copies mirrored in x (MY) keep that. Copies flipped in y (MX, R180) cannot be used
("Floorplan and clocking", section The top outline).


Power
=====

The supply enters from above. The top's grid has M1 and M2 rails, M5 and M6 straps over its own rows, M7 straps on
free tracks, and M8 and M9 straps of 1.6 um with a pair pitch of 6.4 um over the whole L. The M9 straps are the
``VDD`` and ``VSS`` pins of the LEF. Under the notch they end at y = 197.72 um, 1 um short of it.

The sign-off feeds the grid through bumps that stand for the chip's (``flow/blocks/stq_top/bumps.tcl``). Each rail
has its bumps on a 50 um square grid, VSS from (17, 9) um and VDD half a pitch further in both x and y, and a bump
feeds the M9 straps of its rail under its 16 um pad at four points on each. ``make stq_top-sources`` turns this
into 464 feed points under 52 VDD bumps and 572 under 65 VSS bumps, which ``signoff/stq_top.toml`` lists under
``[power]``. A sparser bump map over the block raises the top's drop.

The chip's bump grid may fall on a copy of the block at any phase. ``make ir-phase`` moves the grid's origin over
one pitch in x and y (4 x 4 phases, 12.5 um apart) and runs the sign-off's IR check on the final top at each phase.
On trial build G (the top of release 1.2.1's flow on a bank one site and one row larger) 12 of the 16 phases ran,
and the drop varied by at most 0.09% a rail between them. On release 1.2.1 the four phases worst on G were run, with
the bank's drop added to each. The IR check run alone reads the top's drop under the whole sign-off's at the same
phase: at the origin above, 0.294% on VDD (2.055% against 2.349%) and 0.007% on VSS (2.129% against 2.136%). The
worst phase found read 2.327% on VDD (VSS origin at (42, 34) um) and 2.309% on VSS (at the origin above); with
that difference added, the row "worst phase" of the table below estimates what the whole sign-off would read there.
The block therefore asks of the chip a 50 um grid of each rail with 16 um pads, the rails half a pitch apart, at
any phase; no phase between the steps was run.

"Greisen-STQ: requirements", item 4, allows 3% static drop a rail across the hierarchy, and the drops of the levels
add. The split was planned at 0.5% for the bank and 2.5% for the top ("Greisen-STQ: design review", DR-9). The chip's
own drop from the bumps is not part of these figures.

======================  ===========  ==========  ==========================================================
level                   VDD          VSS         run (release 1.2.1, commit cfc6848)
======================  ===========  ==========  ==========================================================
bank                    0.210%       0.180%      ``make signoff``, bank
top                     2.349%       2.136%      ``make signoff``, top, bump origin (17, 9) um
both, added             2.559%       2.316%      ``make ir-sum`` on both
worst phase (estimate)  about 2.62%  2.316%      ``make ir-phase``, four phases, with the difference above added
======================  ===========  ==========  ==========================================================

All four are estimates. The sign-off computes power at the typical corner (its configuration names no other
corner), and it adds the stated 1.2 mW to each register file's instance on top of the power of the kit's model
of it ("added to each instance of this macro"): the IR figures therefore count both, about 6.2 mW a register file,
and are above what the requirements take, which is 1.2 mW a macro.


Clock
=====

``clk`` enters on M5 at (130.62, 0), the south end of trunk T1, and ``rp_clk`` on the same edge at x = 84.48 um.
A trunk of buffers runs up T1 and along the spine to taps beside each pair of banks and each group of the top's
registers ("Floorplan and clocking", section Clock). ``rp_clk`` has one tree from its port.

For paths between the block and the chip's registers, the chip's tree must balance the top's insertion delay at
the ``clk`` pin. The top's Liberty gives it as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` at each corner. In
release 1.2.1 (``make flat-timing``, commit cfc6848) the top's registers lay between 512.3 and 556.2 ps from the pin at the
slow corner and the banks' registers between 486.6 and 518.2 ps. The requirements allow 100 ps of skew through the
hierarchy, and flat timing of both levels read 69.7 ps at the slow corner, 46.4 at the typical and
38.2 at the fast one over 38,601 clock pins, so the block itself takes most of that allowance.

``rp_clk`` is asynchronous to ``clk``. Every crossing between them goes through a two-flop synchroniser or is
qualified by one, and each has a bound of one core period in the SDC.


Scan
====

The block has 27 scan chains and one ``scan_en``. In the functional mode ``scan_en`` is 0 and ``scan_in`` is
ignored. In shift mode every clock runs at 10 ns and ``scan_en`` = 1 shifts each chain by one flop an edge.

==============  =======  ================================================  =============================
chains          clock    registers                                         pins
==============  =======  ================================================  =============================
3b to 3b+2      clk      bank b (b = 0 to 7)                               edge nearest the bank
24, 25          clk      the top's own                                     south; ``scan_out[25]`` under
                                                                           T2
26              rp_clk   the top's register-port domain                    south
==============  =======  ================================================  =============================

The chains of banks 0 and 1 leave under T1 on the south edge, those of banks 2 and 3 under T2, and those of banks
4 to 7 on the north edge. The scan flops have only an inverting output, so a chain may invert its data. The
project's scan flush (``make stq_top-scan-flush``) shifts a pattern through every chain of the final netlists and
prints each chain's length and polarity, which the chip's pattern generation takes from there.


Reset
=====

``rst_n`` is asynchronous and active low. Each clock domain takes it through a two-flop synchroniser, and every
other flop has a synchronous reset. Both clocks must run while ``rst_n`` is low, and it must stay low for at least
4 ``rp_clk`` periods and at least 16 ``clk`` periods, 40 ns with the nominal clocks ("Greisen-STQ: specification",
section Reset). The readies rise together at the third or fourth ``clk`` edge after ``rst_n`` rises.


Register map
============

The register port is a four-phase handshake on ``rp_clk`` ("Greisen-STQ: specification", section Register port).
Registers are 32 bits wide, unlisted bits read 0, and addresses 5 to 15 read 0 and ignore writes.

=====  ==================  ======================  ==========  =================================================
addr   name                access                  reset       fields
=====  ==================  ======================  ==========  =================================================
0      ID                  read-only               0x00081801  [7:0] version 0x01, [15:8] entries a bank (24),
                                                               [23:16] banks (8)
1      DRAIN_CREDIT_LIMIT  read, write             16          [5:0] credit limit, 1 to 63; a write whose
                                                               bits [5:0] are 0 is ignored and the value kept
2      PERR_LOG            read; a write clears    0           [0] valid, [1] overflow, [3:2] source, [11:4] idx,
                                                               [15:12] lowest failing group, [23:16] count
3      PERR_INJECT         read, write             0           [15:0] armed parity groups
4      STATUS              read-only               0           [7:0] occupancy, [15:8] release idx, [23:16]
                                                               issue idx, [31:24] commit idx
=====  ==================  ======================  ==========  =================================================


Register file model
===================

Each bank holds six 32x46 two-port register files, 48 in the block, instantiated as ``fakeregfile_32x46`` from the
ASAP7 platform behind the wrapper ``rtl/stq_sram_32x46.sv``. The platform gives them a LEF, one typical Liberty view
and no layout. So:

- Their timing is the typical view at every corner, with a 10% early and late derate in both levels' SDC.
- Their cells in both GDS files are empty. The chip must merge the real macro's layout into ``fakeregfile_32x46``
  before DRC and LVS of the chip.
- Their power in the sign-off is the Liberty view's, about 5.0 mW each at the typical corner, plus the 1.2 mW per
  macro that the requirements state, which the sign-off adds to each instance (``bank_ir_1``): both together, so
  the power and IR figures are above what the requirements' 1.2 mW a macro alone would give.
- Their function in simulation is ``rtl/models/fakeregfile_32x46.sv``.

Once the real macro's views are in, the bank's timing views, the top's Liberty, and the timing and IR figures above
must be made again from them.


Manufacturability rules
=======================

The rules of "Greisen-STQ: requirements", item 7, are written from the installed kit by ``scripts/mfg_rules.py``
and checked on a routed database by ``scripts/mfg_check.py``. Both need the ASAP7 platform under
``$FLOW_HOME/platforms/asap7`` (or ``--platform``).

``python3 scripts/mfg_rules.py --level LEVEL --out DIR`` writes two files:

- ``DIR/rules.json``, the rules as data: the padded masters and their reasons, the reserved layer, its grid, period
  and phase, the clock layers, the clock tree cells, and the placement steps of each hardened block below.
- ``DIR/rules.tcl``, the same rules as OpenROAD commands: padding, a wire-wide obstruction along each reserved track,
  and the clock nets' layer range. The layout stages source it.

``python3 scripts/mfg_check.py --rules DIR/rules.json --def ROUTED.def [--lef BLOCK.lef ...] --report CHECK.json``
checks a routed DEF and prints the count of padding, reserved-track and clock-layer findings with the first of each,
then ``MFG PASS`` or ``MFG FAIL``. ``--lef`` adds the abstracts of hardened blocks, ``--placed`` checks a placed
database before routing, and the report holds every finding as JSON.

The levels that the first script knows stand in its table ``LEVELS``, one entry a level with its reserved layer,
clock layers, clock ports and hardened blocks. To check the chip's own database, add an entry named as the chip's
top design, with ``stq_top`` as a block whose clock pins are ``clk`` and ``rp_clk``, write its rules, and run the
checker on the chip's routed DEF with ``--lef build/handoff/stq_top.lef``. The checker compares the DEF's design
name with the rules' level. Its check of a hardened block's placement assumes that the block's reserved layer runs
horizontally, as the bank's M6 does. The top's reserved M7 runs vertically, so that check must be extended to x
before it can judge where the chip places ``stq_top``. The other checks read the chip's cells and wires with the
same code as at the two levels, but none has been run on a chip database. The block's own figures are in the
README's table of targets.


Sign-off status
===============

Release 1.0 is commit dc9acb3. From a clean checkout of it, ``make release`` passed the whole sign-off at both
levels, in ``make signoff`` and under the release bars, with every project check, and built the views of this
chapter from the same build (runs/release_1_0.rst). Nothing is left unsigned. Every Liberty view rests on the
register file's single typical model, and the power and IR-drop figures on that model and on the stated 1.2 mW
a macro.

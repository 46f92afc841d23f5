Timing constraints
==================

Each level has one SDC file, ``constraints/stq_top.sdc`` and ``constraints/stq_bank.sdc``. The Tcl variable or
environment variable ``SIGNOFF_MODE`` picks the mode, ``func`` (the default) or ``shift``. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries. The files are arranged by clock and then by interface, and
every exception carries its reason in a comment.

Both modes
----------

The requirements ("Greisen-STQ: requirements", item 4) fix the clocks and margins, which both levels share.

============================ ======================== ========================
item                         ``func``                 ``shift``
============================ ======================== ========================
``clk``                      1111 ps                  10000 ps
``rp_clk`` (top only)        10000 ps                 10000 ps
setup / hold uncertainty     33 ps / 8 ps             33 ps / 8 ps
derate, cells and nets       5% early and late        5% early and late
derate, register files       10% early and late       10% early and late
``scan_en``                  held at 0                free, 4000 ps
port budgets                 per interface (below)    4000 ps in and out
============================ ======================== ========================

The register files (``fakeregfile_32x46``) have one typical timing view, used at every corner, so they carry the
10% derate. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF. Port delays count from
the mean clock arrival at the registers: they take their ``-clock`` and ``-reference_pin`` from ``at_mean_arrival``
once the clock tree is built, and the bare clock before.

In ``shift`` the scan enable is free, so shift and capture paths are both timed at 10 ns and hold is repaired in
both modes. Holding it at 1 instead would leave the gated registers untimed: the timer (OpenSTA) passes no rising
edge through an ICG whose enable or test enable is held at 1, although the gate itself then lets the clock through.

Timing views of the bank are written with ``SDC_VIEWS=1``. This leaves out ``set_driving_cell``, which the view
writer would otherwise add to every arc through the clock port, and leaves ``scan_en`` free in ``func`` so that the
top sees the scan pins' arcs.

Top level
---------

The top's budgets are the specification's ("Greisen-STQ: requirements", item 5).

=========================================================== ====== ====== =======
ports                                                       clock  input  output
=========================================================== ====== ====== =======
``ld0_*``, ``ld1_*``                                        clk    445 ps 500 ps
``fwd0_*``, ``fwd1_*``                                      clk           500 ps
``alloc_*``, ``sta0_*``, ``sta1_*``, ``std0_*``, ``std1_*`` clk    390 ps 500 ps
``drain_*``, ``drain_credit``                               clk    500 ps 500 ps
``br_*``, ``untaint_*``, ``commit_*``                       clk    610 ps 500 ps
``scan_in[25:0]``, ``scan_out[25:0]``                       clk    500 ps 500 ps
``scan_in[26]``, ``scan_out[26]``                           rp_clk 500 ps 500 ps
``rp_ack``, ``rp_rdata``                                    rp_clk        4000 ps
=========================================================== ====== ====== =======

Chain 26 is the top's own chain on ``rp_clk``, so its scan ports are timed on that clock. Chains 24 and 25 are
the top's ``clk`` chains, and chains 0 to 23 pass through the banks.

Crossings and reset
-------------------

The register port is four-phase. ``rp_req``, ``rp_we``, ``rp_addr`` and ``rp_wdata`` go straight into ``clk``
registers: the request through a two-flop synchroniser, the rest captured while the synchronised request is high.
They therefore have no input delay. Each of them is bounded by ``set_max_delay -ignore_clock_latency 1111`` with
``set_false_path -hold``, so that its wires stay within one core period of the synchroniser. The held read data
and the acknowledge level cross back from ``clk`` registers into ``rp_clk`` registers under the same bound.

``rst_n`` is asynchronous to both clocks and reaches only the first stage of each reset synchroniser. It has the
same bound and no input delay. No clock groups and no false paths between whole clocks are used, so every
crossing keeps a bound and every path inside a clock stays timed.

Bank budgets
------------

The bank's ports are internal to the top, and its limits fix only the clocks, so the budgets below are ours.
They split the 1078 ps of a cycle that the setup uncertainty leaves between the top and the bank, each side
counted from the mean clock arrival at its own registers.

====================================================== =========== ============ ================ ===============
ports                                                  use in bank budget       left to the bank left to the top
====================================================== =========== ============ ================ ===============
``br_*``, ``rd_*``, ``rel_*``, ``rst_n``               same cycle  in 450 ps    628 ps           450 ps
``alloc*``, ``sta*``, ``std*``, ``untaint_*``, ``ld*`` registered  in 650 ps    428 ps           650 ps
``srch*``, ``resp_*``, ``drain_rdy``                   from flops  out 750 ps   328 ps           750 ps
``scan_in``, ``scan_out`` (``func``)                   idle        650 / 750 ps
every port (``shift``)                                             4000 ps
====================================================== =========== ============ ================ ===============

The derivation, by group:

- Branch broadcast, read grant, release and reset act in the cycle they arrive. The hub registers sit where T1
  meets the spine, and the farthest bank pin is 240 to 450 um away. The plan ("Greisen-STQ: architecture and
  implementation plan", section 6) gives about 450 ps to the top for the register, the trunk and its repeaters,
  so the input delay is 450 ps. The bank keeps 628 ps for the fan-out of ``br_*`` to every entry's shadow and
  valid flops and to its allocation stage, for the SRAM address pins and the 24-way address and mask select
  behind ``rd_slot``, and for the synchronous reset tree.
- Allocation, store writes, untaint and search keys are registered as they enter the bank, where they need only
  an input buffer, hold buffers and the flop's setup (about 150 ps at the slow corner). They come from top flops
  240 to 450 um away, the load keys included, whose registers sit at the west end of the
  spine. We give the top 650 ps, and the 428 ps left in the bank still cover the 100 ps of skew allowed across
  the hierarchy.
- Search results, read data and drain-ready bits leave bank flops. Clock to output (about 70 ps for a
  ``DFFHQNx1`` at the slow corner) and one output buffer take 100 to 150 ps, so the bank must deliver within
  328 ps. The top keeps 750 ps for the trunk to the hub, where the search results and the drain-ready bits enter
  registers of their own, and for the response lanes' AND-OR stages ahead of the output registers.

These budgets are checked again once the bank is placed. Where a group misses, the split moves towards the side
with slack, and this table changes with it.

Hold budgets
------------

The setup budgets above say how late a signal may cross between the levels; the hold budgets say how early it can
arrive. Both levels count from the mean clock arrival at their own registers, so a bank's minimum input delay is the
earliest that the top delivers a new value at the bank's pin after the bank's own mean register clock, at the fast
corner, where paths are shortest.

====================================================== ========= ====================================================
ports                                                  bank -min what the top guarantees
====================================================== ========= ====================================================
broadcasts: ``br_*``, ``rel_slot``, ``alloc0_*``,      12 ps     a top register's clock to output and three node
``alloc1_*``, ``alloc_gen``, ``sta0_*``, ``sta1_*``,             buffers of its planned tree, less the offset allowed
``std0_*``, ``std1_*``, ``untaint_*`` but                        between the top's registers and a bank's and the
``untaint_we``, ``ld*``                                          early derate on the top register's clock
a bank's own wires: ``rd_*``, ``rel_we``, ``rst_n``,   0         a top register and its wire alone, which by the same
``alloc_we*``, ``sta_we*``, ``std_sel*``,                        sum can come before the bank's mean clock
``std_perr_inject``, ``untaint_we``
``scan_in``                                            0         a top input port, whose own minimum input delay is 0
                                                                 (the specification's limits), and a wire
``scan_en``                                            0         a top input port
``srch*``, ``resp_*``, ``drain_rdy``, ``scan_out``     out 0     the bank's own registers; the top holds its capture
====================================================== ========= ====================================================

The derivation of the broadcasts' budget, at the fast corner:

- Every broadcast starts at a top register (an ``SDFHx1``): its clock to output is 27 to 30 ps from 0.7 to 2.9 fF
  (kit Liberty, fast corner), 25.5 ps and more with the 5% early derate.
- It reaches any bank's pin through at least three node buffers of its tree: the root beside the register, a
  junction node (T1's or T2's) or the spine repeater, and a pair node (floorplan document, "Broadcast repeaters").
  A ``BUFx4f`` or larger takes at least 8 ps at the fast corner, so the least repeater delay is 24 ps; the wire is
  counted as 0.
- The top's clock plan (floorplan document, "Clock") allows an offset of 20 ps at the fast corner between the mean
  latency of the top's registers and that of a bank's (40 ps at the slow corner, 30 ps at the typical), and flat
  timing checks it at every corner. The bank's budget counts from its mean register clock, taken midway between
  early and late; the top's register is launched on its early clock, 5% of about 330 ps (16.5 ps) before the
  midway value, and no common path is credited.
- So the top guarantees 25.5 + 24 - 20 - 16.5 = 13 ps; the bank takes 12 ps. The bank's layout keeps a hold margin
  of 12 ps (``hold_margin`` of the bank's flow settings) over that.
- A bank's own wires have no tree: by the same sum, 25.5 + 0 - 20 - 16.5 is below 0, so they keep 0, and the top
  repairs any of them that comes too early for the bank's hold checks.
- The top's own sign-off holds the budget: the bank's timing views carry hold checks at its pins, built on this
  budget, and the top repairs where it delivers less. Flat timing of both levels checks hold across the hierarchy
  at the slow, typical and fast corners, and the offsets above at each.
- The shift mode keeps the same budgets: the same top registers drive these inputs on the same tree.

Until this budget was set, every bank input had a minimum input delay of 0, and the bank added hold buffers for an
arrival that the top does not deliver: on the layout of release 1.0 (a build of commit f243f52) the top delivered 35
to 137 ps at the nearest bank on the store and allocation groups, and -2 to 30 ps on the load keys, read grant and
injection mask, measured at the fast corner from the extracted top against the bank's latest register clock.

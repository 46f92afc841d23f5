===================================
Greisen-STQ: design review record
===================================

Before design work the plan ("Greisen-STQ: architecture and implementation plan") was read against the
requirements by working concrete cases through it. Findings DR-1 to DR-9 are those of the document
"Greisen-STQ: design review", and the plan was fixed for them. A second reading of the plan, by reading
only, gave five more cases, R2-1 to R2-5. Their fixes are rules of "Greisen-STQ: specification". Findings of
layout runs are numbered P-1 on.

A critical finding gives wrong data, a lost response or a deadlock in normal use. A major one misses a
stated target or blocks sign-off. Tests are runs of the top-level testbench, named by their plusargs.
A row stays open until its test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 15 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - The drain moved its head only after the head's read data were sampled, so a store issued every
       third cycle. That is 333 drains per 1000 cycles against the 1000 required.
     - major
     - An issue pointer advances at the grant, the credit is taken at issue, and issued entries drop
       out of the banks' ready bits.
     - ``+test=workload``
     - closed: workload run, 1000 drains per 1000 cycles (bank_signoff_1)
   * - DR-2
     - A store was freed when its read was sampled, before its data reached the cache. A younger load
       to its address then got MISS and read the old value from the cache.
     - critical
     - An entry stays valid and forwardable until a returned credit releases it, oldest first. Full
       and empty come from the release pointer and the tail.
     - ``+test=drain_hold``
     - closed: drain_hold run passes (bank_signoff_1)
   * - DR-3
     - A resolution in the cycle of an allocation reached the entries one edge before the allocation
       wrote its entry, so the shadow bit stuck. A later kill of the reused tag then removed a
       correct-path store, and the drain stopped at it. A kill also missed a wrong-path allocation of
       its own cycle, and a tail increment could override the restore.
     - critical
     - The registered broadcast also acts on allocations in the top's and the banks' register stages,
       the restore wins over an increment, readies do not depend on valid, and an allocation's shadow
       reflects every branch transfer of earlier cycles.
     - ``+test=kill``
     - closed: kill run passes (bank_signoff_1)
   * - DR-4
     - An untaint that overtook its store's address write was undone by the write's taint, and the
       drain deadlocked on the store. After a kill restored the tail, a killed store's late write
       landed on the new store at the same idx. Allocation left the previous occupant's valid bits set.
     - critical
     - Writes and untaint carry the store's seq and land only on a valid entry that matches.
       Allocation clears the entry's state, untaint is sticky and masks later taint, and a kill cancels
       writes on their way.
     - ``+test=writes``, ``+test=taint``
     - closed: writes and taint runs pass (bank_signoff_1)
   * - DR-5
     - With both lanes on one bank, the one-entry retry slot overflowed because loads already in the
       pipeline could not be stopped. A response was lost, and one lane could starve.
     - critical
     - Nothing waits for the read port. A lane that loses answers RETRY at the normal latency, and the
       grant rotates over lane 0, lane 1 and the drain in each bank.
     - ``+test=conflict``
     - closed: conflict run passes (bank_signoff_1)
   * - DR-6
     - ``scan_en`` was held constant in both modes, which sign-off refuses for an inserted enable. In
       shift, clock gates with their test enable at 1 passed no edge, so gated registers went untimed
       and their hold was not repaired. Bank views had no scan arcs.
     - major
     - The shift mode leaves ``scan_en`` free with its budget, bank views come from constraints with
       ``scan_en`` free, and chains keep a synchroniser's flops together and never end on a first
       flop.
     - ``signoff run --early`` at both levels in both modes
     - closed: early sign-off passes at both levels in both modes (CI)
   * - DR-7
     - The cut across the west arm above the hub needed about 2,860 vertical wires against about
       3,000 raw tracks, before power vias and the clock trunk. The spine was narrower than its wires
       needed, and the store-address pins faced banks.
     - major
     - Bank responses run in three AND-OR lanes along the trunks, the trunks are wider, a plain
       channel of at most 10 um runs along the notch's west-facing edge, and each cut has a wire
       budget.
     - global route and detailed route of the top
     - closed: the placed top's global route has no overflow and the detailed route ends with no violation
       (top_route_8); the chained lanes of P-3 and the cut corners took the hub's cut from 4,226 nets to
       3,643
   * - DR-8
     - The bank's cells with their padding and six SRAMs filled the planned area to about 62% instead
       of 48%. A second SRAM column faced its pins into the back of the first, with no room left for
       the SRAMs' hold buffers.
     - major
     - The bank is sized from synthesis with padding (first estimate 69 x 103 um), with one SRAM
       column on the far edge, pins toward the logic, a strip of at least 5 um, and the hold buffers
       counted.
     - global route of the bank with no overflow
     - closed: bank placed at 48% with no global-route overflow (bank_place_2), routed clean (bank_signoff_1)
   * - DR-9
     - The SRAMs draw about 1 W/mm2 in a bank. Fed at points on a 50 um pitch, a comparable grid
       dropped about 2.7%, so the planned split of 2% in the top and 1% in the bank would sum to 3.7%
       to 4.4% against 3%.
     - major
     - The grid is fed over pad-sized areas on the M9 straps, the split is set from the sign-off
       figures (first plan 0.5% bank, 2.5% top), and a script adds the two levels' drops.
     - sign-off ``ir`` at both levels and the summed drop (``make ir-sum``)
     - closed: bank 0.156% VDD and 0.146% VSS (bank_signoff_3), top 2.36% and 1.82% (top_signoff_1), sum
       2.52% and 1.97%; estimates, since the register files have no power view beyond the stated 1.2 mW
   * - R2-1
     - A kill restored the tail to idx 40 and seq 40, and the next store got the idx and seq of a
       killed one. The killed store's late address write matched and became the new store's address,
       which then forwarded and drained to it. A late data write or untaint did the same.
     - critical
     - A 4-bit generation counts kills. Allocation gives it out on ``alloc_gen``, the entry keeps it,
       and every write and untaint must match it as well as the seq. A write must come before 15
       kills and 1024 allocations have followed its store's allocation.
     - ``+test=kill``
     - closed: kill and bank runs pass (bank_signoff_1)
   * - R2-2
     - An older store with no address yet was not a candidate, so a load passed it. The load got HIT
       with an older store's data, or MISS and the cache's data, both stale if the unknown store wrote
       the same bytes.
     - critical
     - In the bank's search, every older valid entry without an address is a blocking candidate. The
       load gets WAIT unless a store younger than that entry and older than the load supplies the
       data.
     - ``+test=writes``, ``+test=random``
     - closed: writes and random runs pass (bank_signoff_1)
   * - R2-3
     - A kill in cycle t restores the tail only at the end of cycle t+1. A correct-path store allocated
       in t+1 took the old tail, lay outside the ring, and the first commit marked the wrong store.
     - critical
     - ``alloc_ready`` is 0 in the cycle after a kill, so the first store after it sees the restored
       tail on ``alloc_idx`` and ``alloc_seq``.
     - ``+test=kill``
     - closed: kill run passes (bank_signoff_1)
   * - R2-4
     - A cache that completes stores out of order wrote a later store first and returned its credit.
       The credit released the oldest store, which the cache did not have yet, and a load to its
       address read stale data.
     - critical
     - Credits return in drain order, so the cache holds a credit until every earlier drained store
       is written and visible. The testbench's cache model completes stores out of order and returns
       credits in order.
     - ``+test=drain_hold``
     - closed: drain_hold run passes (bank_signoff_1)
   * - R2-5
     - A short reset cleared the pointers and the credit count while the cache still owed credits. A
       late credit then released a new store before the cache had it. A pulse between two ``rp_clk``
       edges also left the register domain unreset.
     - critical
     - ``rst_n`` stays low for at least 4 ``rp_clk`` and 16 ``clk`` periods. The cache cancels the
       credits it owes and sends none for earlier stores after ``rst_n`` rises, and credits are
       ignored during reset. The testbench's reset test covers these rules.
     - ``+test=reset``
     - closed: reset run passes (bank_signoff_1)
   * - P-1
     - In the top's first placement (run ``top_place_1``) the cross-bank select and read grant could not
       meet 1.111 ns in the cycle after the banks' search results left their registers. The results leave
       the far banks about 195 ps after the edge and travel up to 350 um to the hub, and the select and
       grant take about 750 ps of logic.
     - major
     - The plan's spare cycle of the forwarding latency becomes a register at the hub's inputs for every
       bank's search results, so the wire to the hub has a cycle of its own and the select and grant the
       next. A search is answered in 8 cycles, the limit.
     - ``+test=workload`` (``fwd_latency_max`` at most 8), the top's placement run
     - closed: workload latency 8 (bank_signoff_1); the select meets at placement (top_place_2)
   * - P-2
     - In the same placement (run ``top_place_1``) the banks' registered drain-ready bits travelled up to
       350 um to the hub and went on through the drain-ready select, the drain request and the read grant
       in one cycle: ``u_sel`` missed by 587 ps from ``u_bank6/drain_rdy[1]``, by 125 ps from bank 4 and by
       88 ps from bank 7. The drain's issue loop in the top, from the grant register through the issue
       pointer and the request back to the grant, missed by 449 ps.
     - major
     - Every bank's drain-ready bits are registered at the hub's inputs, so a store asks for its read port
       one cycle later after its last write or untaint (five cycles, was four), and the output still
       follows its grant by three edges. The next issue pointer is kept with its bank and slot one-hot in
       registers, the requests of the store at the pointer and of the one after it are both formed from
       registers, and a copy of the grant register chooses between them. A granted store's ready bit,
       still set at the hub for two cycles, is not asked for again since the pointer has left it.
     - ``+test=workload`` (``drains_per_kcycle``), the top's placement run
     - closed: workload passes; no drain-ready or issue path misses in the routed top's sign-off
       (top_signoff_1)
   * - P-3
     - The top's detailed route (run ``top_route_4``) stopped at 9,489 violations, 5,097 of them in the
       40 um square at the hub. The cut above the hub carried 4,226 nets, 1,442 of them bank outputs: the
       lane merge was one flat AND-OR over the eight banks, which synthesis built from cells that mix
       three banks, so every bank's 345-bit response ran to the hub. Placed free, the merged logic also sat
       by the pins of u_bank0 and u_bank1 below the spine, and the responses from T2 crowded round the
       corner of u_bank1 to reach it. The parity log took the errors of all three lanes in the cycle of
       the responses, so its registers at the hub were reached from T2 through the drain lane's end at
       T1's north end (about 820 um).
     - major
     - The four banks of T1 north of the hub feed chains of links (``top_lane_link``), one for each bank: the forward lanes run south past banks 6, 7, 4 and 5; the drain lane runs
       north past banks 5 and 4 and south past banks 6 and 7, and the two meet at the drain registers in
       T1 between rows r1 and r2 (from T2's banks to T1's north end the lane missed by 92 ps at the
       clock stage). The south row's four banks merge flat at the hub (``top_lane_hub``), in
       the spine's lowest rows over T1. Synthesis keeps both modules whole and the placer puts their
       cells; regions that held them in front of their banks' pins crowded the route and were dropped
       (``top_place_4``). The cut above the hub carries the forward lanes once and the drain lane once.
       Each lane's parity error, idx and group are registered at the lane's end, and the log takes them a
       cycle later. The outputs and their cycles are unchanged. A failure reaches PERR_LOG one core cycle
       later, which the specification leaves free, since the register port reads the log through its
       crossing.
     - every run of the testbench; the top's placement and route
     - closed: the bench passes; the top routes with no violation (top_route_8), and no lane or parity
       path misses in its sign-off (top_signoff_1)
   * - P-4
     - After the tree (run ``top_route_5``'s clock stage) the select at the hub still missed by 70 ps
       from ``hub_seq``: eight 10-bit age compares a lane, the youngest-candidate AND, the grant and the
       lane status in one cycle, over cells spread across the hub (424 um of wire on a 49 um path).
     - minor
     - The 28 pairwise age compares of each lane are made in the cycle of the wires from the banks and
       registered at the hub's inputs as one bit a pair, in place of the candidates' sequence numbers.
       The select's cycle starts from these bits. Outputs and cycles unchanged.
     - every run of the testbench; the top's placement
     - closed: the bench passes; no select path misses in the routed top's sign-off (top_signoff_1)
   * - P-5
     - In the sign-off of the routed top (``top_signoff_2``) 15 ends missed setup at SS by up to 37 ps,
       all from the branch inputs (``br_res``, ``br_kill``, ``br_valid``) at the south edge into the
       allocation register's write enables at the hub: a branch transfer of the cycle of an allocation
       killed or resolved it before it was registered, 205 to 255 um from the ports.
     - major
     - The allocation register takes the allocation without the same cycle's transfer. The branch
       register, one cycle later, resolves or kills it as it enters each bank's allocation stage, where
       the bank already applied the branch register to the allocation that the top holds. The branch
       inputs then end at their own register and at ``alloc_ready``. The broadcast still reaches every
       entry's shadow and valid bits one cycle after the input register. Outputs and cycles are
       unchanged. The change was read against the requirements and the specification alone, with
       cases worked by hand and in a separate random simulation (resolves and kills in the cycle of an
       allocation on each lane and both, in the cycles before and after, back-to-back kills, resolve
       then kill); no case failed.
     - the kill run's phase of transfers in and after the cycle of an allocation; every run of the
       testbench; the top's sign-off
     - closed: on a rebuild of release 1.1 (1882aa8; the same placed cells and slack-only sign-off figures as
       its run, runs/release_1_1.rst, "Worst paths"), ``make branch-fanout`` found that the 32 branch input
       ports reach 38 endpoints: their own 32 registers in ``u_bcast`` (``br_res_q``, ``br_tail_idx_q``,
       ``br_tail_seq_q``, ``br_kill_q``, ``br_valid_q``), the five clock gates of those registers and the
       register of ``alloc_ready``, and nothing beyond; the release's top sign-off passed setup, +31.4 ps at SS

Hold budgets, clock padding and broadcast trees
-----------------------------------------------

Before their layout runs, the plans for the hold budgets between the levels (timing constraints document, "Hold
budgets"), the top's clock latency padding (floorplan document, "Clock") and the broadcast trees (floorplan
document, "Broadcast repeaters") were given, with the requirements and nothing else, to a separate reading that
worked concrete cases through them. Its findings H-1 to H-12 follow, with what was changed for each and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 15 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H-1
     - A read grant (``rd_*``) to the nearest bank has no tree: by the plan's own sum it arrives 5.5 ps after
       the bank's mean clock at the fast corner, against a budget of 20 ps for every group.
     - major
     - The budget is split: a bank's own wires (its enables, read grant, release enable, reset and injection
       mask) keep 0; only the broadcasts, which pass the planned trees, get a budget above 0. The column of
       the table says what the top guarantees for each.
     - flat timing, hold at SS, TT and FF; the top's sign-off (hold at the bank pins through the views)
     - closed: the top's sign-off passes hold at the bank pins; flat hold +11.4 ps at FF (release 1.1 run, 1882aa8)
   * - H-2
     - The derivation counts no on-chip variation on the clock paths: a top register is launched on its early
       clock, 5% of its latency before the midway value from which the bank's budget counts.
     - major
     - The broadcasts' budget subtracts the early derate on the top register's clock (16.5 ps at FF) and
       credits no common path: 25.5 + 24 - 20 - 16.5 = 13 ps, taken as 12 ps. The setup budgets are those of
       release 1.0, whose top and flat timing pass with the derates; they were not re-split.
     - flat timing, setup and hold at SS, TT and FF
     - closed: flat setup +30.3 ps at SS, hold +11.4 ps at FF (release 1.1 run, 1882aa8)
   * - H-3
     - The 20 ps offset at the fast corner between the top's registers and a bank's had no definition and no
       check; the balance is struck at the slow corner only.
     - major
     - The offset is defined as the difference of the mean latencies of the top's registers and of each bank's
       registers, and flat timing fails where it exceeds 40 ps at SS, 30 ps at TT or 20 ps at FF. The taps
       are balanced on a blend of the slow corner's late and the fast corner's early arrivals, weighted one
       to two (floorplan document, "Clock"), since the trunks' wires do not speed up at FF as pads do.
     - flat timing (offset lines, per bank and corner)
     - closed: offsets -17.3 to +14.1 ps over SS, TT and FF, within their bounds (release 1.1 run, 1882aa8)
   * - H-4
     - The trees had no root buffer: a store-data register drove T1's junction and T2's head directly, up to
       about 250 um and 45 fF on an ``SDFHx1``.
     - major
     - A ``BUFx12f`` root beside each register drives the rest; ``t1`` is a ``BUFx12f`` too, and stands for
       every net that reaches T1, so every bank pin is behind at least three nodes.
     - the top's placed and final timing and slew; the sign-off's electrical check
     - closed: the top's electrical check passes, worst slew 292.9 ps (release 1.1 run, 1882aa8); on ced55b4 a BUFx6f
       spine repeater had left one pin at 336 ps
   * - H-5
     - Kept node buffers cannot be upsized, and keeping their nets would block the hold repair that the
       nearest banks may need.
     - minor
     - The nodes are sized for their planned loads (H-4) and kept as instances only; their nets are free, so
       repair may add buffers on them. Upsizing stays barred, so that repair cannot take a node away.
     - the top's final counts of repair buffers on tree nets
     - closed: the top's sign-off passes; 26,746 repair buffers remain at the top (release 1.1 run, 1882aa8)
   * - H-6
     - ``scan_in`` and ``scan_en`` keep a minimum input delay of 0 at the bank, which counts no offset; in shift
       a scan input can reach a bank's first flop before the bank's mean clock.
     - minor
     - Unchanged from release 1.0: the bank's layout repairs hold on these inputs against 0 with its margin,
       and the top's sign-off times them in shift through the bank's views.
     - the top's sign-off in shift; flat timing
     - closed: the top's sign-off passes hold in shift (release 1.1 run, 1882aa8)
   * - H-7
     - ``out 0`` leaves all hold of the bank's outputs to the top's capture registers.
     - minor
     - Unchanged: the bank's outputs leave its registers through a ``BUFx6f`` each, and the top repairs its
       own capture.
     - the top's sign-off, hold
     - closed: the top's sign-off passes hold, +11.4 ps at FF (release 1.1 run, 1882aa8)
   * - H-8
     - The notch is 25.7% of the bounding box against the requirements' about 30%.
     - minor
     - Not changed in releases 1.0 and 1.1 (recorded as a deviation in their README); release 1.2 draws outline e3.
     - floorplan check
     - closed: 29.3% (window 29 to 31%) in the release 1.2 run, b4c4576, runs/release_1_2.rst
   * - H-9
     - The reason given for leaving ``scan_en`` free in shift reads as if the gate stopped clock edges.
     - minor
     - The text now says it is the timer: OpenSTA passes no rising edge through an ICG whose enable or test
       enable is held at 1, which would leave the gated registers untimed.
     - the timing constraints document
     - closed
   * - H-10
     - Hold at the register files' pins rests on a typical-only model, whose 10% derate scales delays but not
       the hold checks.
     - minor
     - Unchanged; listed among the weaknesses (the register files' views are the kit's).
     - none
     - open
   * - H-11
     - A second clock branch would double the clock wiring on M6 and M7 in T1 and S1, which the wire budget
       does not count.
     - minor
     - The rule checker counts clock-layer findings at both levels on every run; the route's overflow is
       judged at global route.
     - the manufacturability rule checker; the top's route
     - closed: the rule checker finds 0 clock-layer findings at both levels, and the router 0 violations at
       both (release 1.1 run, 1882aa8)
   * - H-12
     - Inconsistent figures and words in the plan (the bank's tree delay given as 206, 213 and 217 ps; "where
       the two trunks meet"; "about 200 um" for 240 to 450 um).
     - minor
     - The bank's tree delay is given with its slew (206 to 239 ps over the slew at the pin, 213 ps at 30 ps);
       the hub is where T1 meets the spine; distances as placed.
     - the documents
     - closed

Release 1.2 outline
-------------------

The plan for release 1.2's outline (floorplan document, "The release 1.2 outline", with "The top outline" and
"Pins") was given, with the requirements and nothing else, to a separate reading, after the placement trials that
chose the arrangement and before the release's layout run (one full layout of the chosen outline, trial e2, was
already running). Its findings O-1 to O-13 follow; a state names the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 15 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - O-1
     - The share recomputes to 29.85%; the banks' total is 75,956 um2, not 75,958.
     - note
     - Figure corrected.
     - floorplan checker, notch window 29-31%
     - closed: the floorplan checker passes the outline at 29.3% (e3, the fallback that was run; e2 computes to
       29.85%) on the third release 1.2 candidate run, 09ea849, runs/release_1_2_candidate.rst
   * - O-2
     - The requirements give "about 30%"; the 29-31% window, the 213,200 um2 die goal and the fallback row are
       not requirements.
     - minor
     - The plan now names the die goal as the specification's limit and the window and the fallback as the
       project's reading.
     - the floorplan document
     - closed
   * - O-3
     - The pin table's slots were release 1.1's (north 1355, west 1335).
     - minor
     - Slots taken from the release 1.2 floorplan's log (e2: north 840, west 1181; e3, the released outline:
       north 840, west 1335).
     - floorplan log; floorplan checker, pin edges
     - closed: pin edges pass with these slots on the third release 1.2 candidate run, 09ea849, runs/release_1_2_candidate.rst
   * - O-4
     - The step between T1's two centre lines is 16 um, not 28; the skew and offset bounds are asserted, not
       estimated.
     - minor
     - Figure corrected; the offsets' bounds are cited from the flat timing.
     - flat timing: skew at most 100 ps, offsets within 40/30/20 ps
     - closed: flat timing passes in the release 1.2 run, b4c4576, runs/release_1_2.rst: skew 76.7 ps at SS (at most
       100), offsets +18.0 to +32.7 ps at SS, +1.1 to +13.4 at TT and -8.1 to +11.6 at FF (bounds 40/30/20), after
       the final stage's pad in front of T1's south tap (floorplan document, "Clock"); on the third candidate,
       09ea849, u_bank0 and u_bank1 had failed at FF with +21.0 and +21.5 ps
   * - O-5
     - The hub region loses about 30% of its area but keeps its registers, where the global route already uses
       81%/83% of M2/M3.
     - major
     - Not changed; the detailed route of the chosen outline is the test.
     - the top's detailed route with no violations; the rule checker's padding count
     - closed for e3: the detailed route and every ECO round end with no violation on the third release 1.2 candidate run, 09ea849, runs/release_1_2_candidate.rst;
       on e2 (the first and second candidates) the hub broke the final stage's route
   * - O-6
     - No fallback is named if e2 fails at the hub.
     - minor
     - e3 is named as the next choice.
     - the floorplan document
     - closed
   * - O-7
     - w and e2 have the same placed count; e3 has 13% more cells without a reason given.
     - minor
     - The cells by kind of the three trials are given: different mixes, and e3's extra setup repair.
     - the trials' placed DEFs
     - closed
   * - O-8
     - One repeater half way leaves both halves of a span over 280 um above the 140 um limit.
     - minor
     - Not changed: the planned places give spans under 280 um (the spine repeater splits the spine); the ECO
       splits any span whose slew still reads over 280 ps.
     - the sign-off's slew check at the top
     - closed: the top's electrical check passes, worst slew 283.6 ps against 320, in the release 1.2 run, b4c4576,
       runs/release_1_2.rst (302.4 ps on the third candidate, 09ea849), after the final stage's last rounds split 8
       more load pins over 300 ps
   * - O-9
     - Hold at the fast corner is not planned.
     - minor
     - Not changed: the flow repairs hold at both corners with its margins.
     - flat timing at FF; the top's sign-off hold
     - closed: flat hold +11.5 ps at FF and the top's sign-off hold +10.9 ps at FF in the release 1.2 run, b4c4576,
       runs/release_1_2.rst
   * - O-10
     - The VDD bumps at x 242 um lie in the notch, so u_bank5 and u_bank7 get VDD from x 192 um only.
     - minor
     - Not changed; the project's IR sum adds the bank's and the top's drop against 3% a rail.
     - the sign-off's IR check; the IR sum
     - closed: the top's IR check passes in the release 1.2 run, b4c4576, runs/release_1_2.rst (2.756% VDD, 2.091%
       VSS), and the IR sum gives 2.905% / 2.237% against 3%; on the third candidate, 09ea849, it had stopped on 32
       feed points of release 1.1 that lay in the new notch, generated again from the floorplan since commit
       f3344a7. The margin on VDD is 0.095 points
   * - O-11
     - The rule checker is not named among the plan's tests.
     - minor
     - It runs at both levels in every ``make signoff``.
     - the manufacturability rule checker, both levels
     - closed: 0 padding, 0 reserved-track and 0 clock-layer findings at both levels on the third release 1.2 candidate run, 09ea849, runs/release_1_2_candidate.rst
   * - O-12
     - The scan ports' 500 ps functional budget is not a requirement.
     - note
     - The budget is the timing constraints document's port budget for every top port in the functional mode,
       where scan ports are unconstrained inputs of the timer; no change.
     - the top's sign-off, functional and shift modes
     - closed: SIGNOFF PASS at the top in the release 1.2 run, b4c4576, runs/release_1_2.rst, with slack passing in
       the functional and shift modes
   * - O-13
     - Edges and channels hold.
     - note
     - none
     - floorplan checker, pin edges and plain channels
     - closed: pin edges and plain channels pass on the third release 1.2 candidate run, 09ea849, runs/release_1_2_candidate.rst

Spare cells
-----------

The plan for the spare cells (floorplan document, "Spare cells") was read against the requirements after the first
trial builds of both levels with spares (the bank's, and two of the top's) and before the release 1.3 candidate run. Its
findings SC-1 to SC-9 follow; a state names the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 15 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SC-1
     - The requirements ask for full scan, and the spare flops are in no chain.
     - minor
     - Not changed. A spare flop holds no state of the function (inputs tied, output open), so no fault of the
       function hides behind it. A later change that uses one must stitch it into a chain; the floorplan checker
       then counts it with the others.
     - floorplan checker, flops on chains (fails if a spare is on a chain); scan flush
     - closed for the bank: the floorplan checker passes with 4,441 scan flops on the chains and the 44 spare flops
       on none, and the scan flush passes, on the release 1.3 candidate c67738d (runs/release_1_3_candidate.rst); the
       top's checker passes on that candidate's unsigned final layout
   * - SC-2
     - "Every cell serves the function", and logic added to reach a size is out of scope.
     - minor
     - The spares serve later metal-only changes, not the function or a count. They stand in a row of their own in
       the cell breakdown and apart in the cell target's pending row.
     - cell breakdown, spare row
     - open: the cell breakdown with the spare row was not run on a signed-off release 1.3 layout
   * - SC-3
     - The partitions start at 48% utilisation; the spares add about 1.3% of the bank's placed area after that.
     - note
     - The starting utilisation counts the synthesised cells, as before; the spares come after it and are left out
       of it.
     - floorplan checker, starting utilisation (48.0% on the bank's trial build)
     - closed: 48.0% on the release 1.3 candidate's bank, c67738d
   * - SC-4
     - Scan flops, clock gates and cells with five or more signal pins need a free site on each side, spares too.
     - major
     - The spares are legalised with the other cells under the rules' padding (``SDFHx1``, ``ICGx1`` and
       ``AO22x1`` are among its masters), and only then fixed.
     - the manufacturability rule checker, padding, both levels
     - closed for the bank (0 padding on the candidate c67738d, which signs off); the top reads 0 on its unsigned
       final layout
   * - SC-5
     - The flow's placement check fails on a register without a clock, and the spare flops' clocks are tied.
     - minor
     - The flow's check leaves out clock pins of instances named ``spare_*`` and fails on any other; the spare
       report checks that every ``spare_*`` cell is of a spare kind in a complete group with its inputs tied, so
       a real register cannot pass under that name. The sign-off's constrained and clocks checks passed the bank's
       trial build with the spares and no setting added.
     - the flow's placement check; the spare report; the sign-off's constrained check
     - closed for the bank: SIGNOFF PASS stq_bank on the candidate c67738d, constrained and clocks among the 29
       checks passed; open at the top, which did not sign off
   * - SC-6
     - The legaliser keeps every cell that is not in a region's group out of the region. On the first trial of the
       top the groups planned in the hub, the notch corner and T1's south end were pushed to the regions' edges
       (groups 035 and 036 ended 0.7 um apart), and no spare lay within 50 um of T1's south 60 um (60.8 to 62.4 um).
     - major
     - A group planned wholly inside a region joins the region's group (29 of 61 groups on the second trial).
     - the spare report's distances and the picture
     - closed: on the candidate c67738d's final top (unsigned) the spare report reads at most 37.1 um, 61 groups
   * - SC-7
     - The spare clock gates' SE is tied low, not on ``scan_en``; a later change that gates registers with one would
       leave them unclocked in shift.
     - minor
     - A change that uses a spare clock gate must move its SE to ``scan_en``; the floorplan checker's scan-enable
       target then counts it.
     - floorplan checker, scan enable (spares left out by name, counted apart)
     - closed: the floorplan checker's scan-enable target passes at both levels on the candidate c67738d, spares
       counted apart
   * - SC-8
     - The share of the placed area is a plan figure of 1 to 2%; at placement the top reads more, since repair adds
       cells later.
     - note
     - The share is given from the final layout; the report warns outside 1 to 2% and does not fail.
     - the spare report's share
     - closed: 1.28% at the bank and 1.79% at the top on the candidate c67738d
   * - SC-9
     - A later metal-only change is judged by the sign-off's frozen check against the release database, which must
       be rebuilt from committed files; two builds must therefore be equal.
     - major
     - The flow runs at a pinned thread count; ``make build-compare`` runs the frozen check on two builds and the
       byte comparison of their final databases.
     - ``make build-compare`` on the release build and a second build of the release commit
     - open: the frozen check refuses two equal builds (signoff/pending, 'tool:' row build_compare); the byte
       comparison found both builds of c67738d the same, but for the top's SPEF, which extraction refused in both

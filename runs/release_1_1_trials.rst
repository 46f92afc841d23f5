=====================================================
Trial builds after the release 1.1 candidate (7dd0aaf)
=====================================================

Three trial builds judged the changes between the release 1.1 candidate run (runs/release_1_1_candidate.rst) and
commit c1200e7. Each is a fresh clone of the project with the change on top, in a build folder that starts from
copies of earlier stages, so each redid only the stages whose inputs changed (``make``, eight threads). None of them
is a release; their figures decide the changes below and are quoted in the flow's comments under these names.

trialA: the bank's clock-layer step and the top ECO's extraction (commit 1befdf3)
=================================================================================

Change: the bank's ECO routes again the clock trunk nets that the rule checker finds off M5/M6 (the step the top had,
now in ``flow/lib/clock_layers.tcl``); the top's ECO hands its extraction to the timer (``-for_timing``), so that its
port budgets and its step that frees tree nodes near the slew limit read extracted wires, not estimates.
Build: the candidate's build folder; the bank redid its final stage, the top everything from synthesis (the bank's
Liberty changed). Then ``make signoff`` in full (67 minutes). The clone did not stand beside the locked limits, so
the sign-off's lock check had nothing to judge there.

- Bank: the ECO rerouted ``clknet_1_0_0_clk`` in one round; rule checker 0 padding, 0 reserved-track, 0 clock-layer.
  ``SIGNOFF PASS stq_bank``: setup +71.3 ps SS, hold +7.9 ps FF.
- Top: the slew step freed 34 tree nodes (0 on the candidate). ``SIGNOFF PASS stq_top``: setup +14.6 ps SS (candidate
  +44.0), hold +2.0 ps FF (+2.6), worst slew 318.2 ps at ``bcast_t16085/A`` against 320. The flow's own extraction
  read 341.7 ps there. Rule checker 0/0/0. The setup margin fell since the port budgets are now read on extracted
  wires, as the sign-off reads them: the worst path is the input ``alloc_valid[1]`` to ``u_alloc.occupancy[7]``.
- Every project check passed but flat timing, which failed the offset bound at the fast corner: the top's registers
  23.5 and 23.9 ps ahead of banks 6 and 7 against the 20 ps that the hold budgets allow (setup +18.8 ps SS, hold
  +11.5 ps FF, skew 61.6/44.0/46.6 ps, all within their limits).
- Cause of the offset: the bank trunk's hub drove about 330 um of wire; the slew at the inputs of the r1 repeater
  and of the channel's buffer was 124 and 117 ps at the fast corner (sign-off's extraction), and on these slow edges
  the sign-off's extraction put banks 6 and 7 16 ps later than the flow's extraction did (flat timing at the fast
  corner with each extraction of the top: banks 6 and 7 at 324.2 against 307.5 ps, the top's registers at 300.2
  against 296.4 ps), while the nets' total resistance and capacitance agreed within a few per cent.
- Cause of the slew: the longest tree spans, 140 to 160 um from a spine repeater or a root to T1's junction, went
  mostly over M2 (83 to 107 um of M2 on the three worst nets, 46 fF of wire on 140 um). Every node net whose loads
  read over 250 ps was 120 um or longer; shorter spans read at most 150 ps (flow's extraction).

trialB: long tree spans held to M4-M7 (not kept)
================================================

Change: on top of trialA, the routing stage held every tree span of 110 um or more (3,061 nets) to M4-M7.
Build: trialA's stages; the top redid everything from the floorplan (its settings changed), and the bank's routing
stage ran again and gave the same database, so its final stage stood. Flow figures only; no sign-off was run.

- Global routing: no overflow beyond the 8 edges accepted at the top.
- Final stage: setup +49.2 ps, hold +12.1 ps, 53,485 cells (trialA 54,169), but the worst tree slew grew to 396.5
  ps on the flow's extraction (20 node nets over 300 ps, against 5 in trialA): on M4-M7 the spans detoured to about
  200 um (``bcast_root841``: 80 um M4, 48 M5, 54 M6, 27 M7) at about 6 kOhm and 51 fF. A span of 150 to 200 um
  cannot meet 300 ps from one ``BUFx12f`` on these layers; it needs a repeater in its middle, which the plan of the
  trees does not yet place. The change was not committed.

trialC: half-way repeaters on the bank trunk's long spans
=========================================================

Change: on top of trialA, a ``BUFx16f`` half way between the bank trunk's hub and its r1 repeater, another half way
between the hub and the channel's buffer, and one half way along the register trunk's span from its hub to the
east. Build: trialA's stages; the top redid everything from the floorplan (a comment in its settings changed), with
the same clock stage otherwise. Then the sign-off's timing group alone (``--only timing``) and flat timing on its
extraction.

- Flat timing passed at every corner: offsets +12.4 to +1.6 ps at SS, +11.1 to -11.4 at TT, +10.8 to -18.5 at FF
  (banks 6 and 7 at -5.6 ps, from -23.7), skew 47.8/42.6/43.4 ps, setup +3.8 ps SS, hold +11.5 ps FF.
- The top's timing sign-off failed one item: setup at SS -0.7 ps from ``u_bank2/resp_owner[1]`` to
  ``u_merge.lane_group_q[0]`` (the flow read +11.8 ps). Hold +10.7 ps FF, worst slew 280.1 ps, clock skew 46.4 ps.
- On the flow's extraction the spine's half-way repeater made banks 2 and 3 3 ps later (offset -13.6 to -16.6 ps at
  FF), which costs the paths from their outputs into the top's registers. Commit c1200e7 keeps the repeater on T1
  and leaves the spine's span and the register trunk as in trialA.

trialD: half-way buffers on the spans that repair leaves (commit 1882aa8)
=========================================================================

Change: after the ECO's timing repair, every load pin of a tree node over 280 ps on the flow's extraction gets a
``BUFx12f`` half way between the node and the pin, and the clock-layer pass after repair has five rounds instead of
two. Build: the second release 1.1 candidate's build (commit c1200e7, runs/release_1_1_candidate_2.rst); the top redid
its final stage alone. Then the sign-off's timing group alone (``--only timing``), flat timing and the rule checker.
The first attempt stopped at the insertion (RSZ-3017: the tree's nodes are kept), and the step now frees a span's
two ends for the insertion alone.

- The step split 17 spans that read 283 to 354 ps (``bcast_t15997/A`` 353.7 ps); the router then left no violation.
  The clock-layer pass left no trunk net off M6/M7.
- The top's timing group passed every check: setup +31.4 ps SS, hold +11.4 ps FF, worst slew 292.9 ps
  (``bcast_t13093/A``; 332.3 ps before), clock skew 52.8 ps. Rule checker 0 padding, 0 reserved-track, 0
  clock-layer. Flat timing passed (setup +30.3 ps SS, hold +11.4 ps FF, skew 52.9/35.8/38.5 ps).
- 56,426 placed cells at the top, 17 more than the second candidate.

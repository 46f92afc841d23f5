Top, placement with chained lanes and the tree's latency (top_place_4)
=====================================================================

The detailed route of ``top_route_4`` stopped at 9,489 violations, 5,097 of them at the hub, where the flat lane
merge brought every bank's 345-bit response. This series changed the lane merge in the RTL (review rows P-3 and
P-4), the way placement times the paths between the banks and the top, and the top's regions. Each run is the
placement stage's own global route and timing (``make stq_top-place``), functional mode at SS. The kept run is
commit 513a859 at eight threads; the rows marked 4 ran at four threads in a scratch copy of the repository.

Cause and fixes
---------------

- The lane merge now runs in chains of links past the four banks of T1 north of the hub, and the south row merges
  at the hub, each kept whole by synthesis (``top_lane_link``, ``top_lane_hub``). Chained past all eight banks (run
  a), the placer drew each chain together at its end: a chain carries three lanes, more wires than one bank's
  response, so for wire length the links belong together. A chain only pays past three or more banks.
- Placement timed the paths between the banks and the top with ideal clocks, while a bank's view holds its own
  tree's delay (206 ps at SS): paths into the banks looked 206 ps easier than after the tree, paths out of them
  206 ps harder. Placement now gives every clock that latency and the banks' clock pins none (as the tree does
  after balancing) and repairs setup before legalising (run f on).
- The parity log read all three lanes in one cycle, from T2 through the drain lane's end at T1's north end to the
  hub (820 um, -232 ps): each lane's error is now registered at the lane's end. The select's age compares moved
  into the cycle of the wires from the banks, and the drain lane meets at registers between rows r1 and r2.
- The scan chains of banks 4 to 7 leave at the north edge and those of T2's banks under T2, since the requirements
  give the scan ports no edge: from the south edge to row r2 the scan inputs missed by up to 150 ps.
- Regions that held the links and the hub's merge in front of their pins packed 970 to 1,800 cells each into a few
  hundred square microns. The global route still closed, but the router's routability estimate
  (``check_routability``) read 308,552 first-pass violations, 17.7 a net where they lie. Without those regions it
  read 36,835 (3.6 a net). They were taken out; the placer puts the links by row r1's read pins and the hub's
  merge over T1 in the spine.

Runs
----

====  =========================================================  ==========  ============  =========  =======
run   change                                                     edges over  >115% tracks  setup WNS  threads
====  =========================================================  ==========  ============  =========  =======
a     all eight banks in chains, links free                      5           11,767        -832 ps    8
b     a, links in regions before their banks                     23,488      87,021        -660 ps    8
c     chains north of the hub only, south row flat at the hub    26,684      90,122        -489 ps    8
d     c, the south row's merge in the spine's lowest rows        3           40,723        -244 ps    8
e     d, parity staged at the lanes' ends                        4           31,924        -221 ps    8
f     e, latency of the tree, setup repair, scan pins, hub regs  1,186       46,546        -70 ps     8
g     f, select compares a cycle earlier, drain meets mid-T1     4,530       49,191        -29 ps     6
h     g, store-data registers in a 40 um band                    16          73,628        -40 ps     6
i     h without the link and merge regions                       0           (none)        -334 ps    4
j     h without repair at placement                              10          65,801        -379 ps    4
k     h without regions or repair                                0           17,149        -803 ps    4
kept  i at eight threads (commit 513a859)                        0           (none)        -66 ps     8
====  =========================================================  ==========  ============  =========  =======

Runs a to e time with ideal clocks and no latency, so their setup figures are not comparable with f on. "(none)" means
the global route gave no warning, with the tightest gcell at 122% of what detailed routing fills and 5.8% of the die
over 100% (kept run). The routability estimates are of runs h and i.

Kept run
--------

Placed: 49,740 cells, WNS -66 ps, TNS -1.05 ns (the worst ends are store-data and branch broadcasts to u_bank6 and
u_bank2). The placed hold figure (-154 ps in the run table) is no measure: the latency is the slow view's tree delay at
the fast corner too, where the bank's tree is about 103 ps, so the banks' outputs read 100 ps early. Hold is repaired
and judged after the tree. After the clock stage of the same run (``top_route_5``): WNS +32 ps, hold +3.3 ps.

The wire budget of the kept placement (``make stq_top-budget``):

================  ====  =========  ========  ========  ====  ===
cut               nets  broadcast  one bank  bank out  top   use
================  ====  =========  ========  ========  ====  ===
T1 north          2152  1039       72        652       389   38%
T1 over the hub   3643  1241       142       436       1824  65%
T1 under the hub  2577  1085       72        632       788   48%
T2                1937  1083       71        750       33    46%
S1 east           2484  1222       137       740       385   69%
S1 west           1032  307        2         0         723   29%
================  ====  =========  ========  ========  ====  ===

The cut above the hub fell from 4,226 nets (``top_place_3``) to 3,643, its bank outputs from 1,442 to 436.

What was not checked
--------------------

The placement with regions (h) was not routed. Run i and the kept run differ only in the thread count.

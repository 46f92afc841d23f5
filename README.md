# Greisen-STQ

Greisen-STQ is the store queue of one core of a 64-core server processor that is hardened against
speculative side channels. It holds 192 stores in eight identical bank partitions of 24 entries, with the
address side in flops and the data side in six 32x46 register files per bank, and it drains committed,
untainted stores in program order to the L1 data cache, one 32-byte store a cycle. Loads search it two at
a time and get the youngest older store's data, or a wait, within eight cycles. It is built on ASAP7 for
900 MHz at the slow corner, as an L-shaped top around the eight hardened banks.

**Status: not signed off.** The bank partition passes the whole sign-off (`SIGNOFF PASS stq_bank`, run
bank_signoff_2). The top level does not: its detailed route stops with 9,489 router violations, most of them at
the hub where the eight banks' search results and response lanes meet, and its routed setup slack is -622 ps
(run top_route_4). The figures below come from the runs named beside them; the bank's are from commit 1bfc027,
the top's from commit 8dff35a (top_route_4) and d60dcf3 (top_final_1, the same route).

![The routed bank partition](runs/bank_signoff_1.png)

The top, routed with violations at the hub (run top_final_1):

![The top level](runs/top_final_1.png)

## Targets and results

| target (from the requirements) | required | measured | run |
|---|---|---|---|
| drains in a sustained workload | 1000 a kcycle (28.8 GB/s) | 1000 a kcycle | testbench workload, bank_signoff_2 |
| load searches in that workload | 2000 a kcycle | 2000 a kcycle | testbench workload, bank_signoff_2 |
| forwarding latency, no bank conflict | at most 8 cycles | 8 cycles | testbench workload, bank_signoff_2 |
| bank: setup at SS, 1.111 ns | slack at least 0 | +83.6 ps | bank_signoff_2 (sign-off) |
| bank: hold at FF and SS | slack at least 0 | +5.4 ps (FF) | bank_signoff_2 (sign-off) |
| bank: static IR drop | 3% a rail for both levels together (bank's share planned 0.5%) | 0.156% VDD, 0.146% VSS (estimate: typical-only SRAM power) | bank_signoff_2 (sign-off) |
| bank: floorplan | 1.5:1 portrait, 48% starting utilisation | 77.76 x 116.64 um core, 1.500; 48.0% | floorplan checker on the placed bank |
| bank: manufacturability rules | zero violations | 0 padding, 0 reserved-track, 0 clock-layer | rule checker on bank_signoff_2's DEF |
| top: setup at SS, 1.111 ns | slack at least 0 | -622 ps (the flow's figure, routed with 9,489 violations) | top_route_4 |
| top: placed setup at SS | within 5% of the period (-56 ps) | -98 ps | top_place_3 |
| top: global route | no overflow | 7 pin-access edges | top_route_4 |
| top: manufacturability rules | zero violations | 0 padding, 0 reserved-track, 298 clock-layer | rule checker on top_final_1's DEF |
| top: L outline, notch | about 30% | 26.2% | floorplan checker on top_place_3 |
| clock skew through the hierarchy | at most 100 ps | about 60 ps before routing (estimate of the clock stage) | top_cts_3 |
| SLVT share | at most 28% of cells | 0% (LVT only, both levels) | `make vt-share`, bank final; the top's synthesis uses LVT only |
| cells a bank | about 24,000 | 19,401 synthesised, 25,979 placed with repair and hold buffers | bank_signoff_2 |
| cells of the top's own logic | about 16,000 | 11,860 synthesised, 61,150 placed (most of them repair buffers) | top_route_4 |
| top: static IR drop, sum of levels | 3% a rail | 2.35% VDD, 3.13% VSS (top 2.19% and 2.98%; estimates) | top's sign-off on top_final_1 plus bank_signoff_2 |

Entries per bank stay at the planned 24 (192 entries): the placed bank, 25,979 cells with 2,100 hold buffers, lies
within 8% of the planned 24,000, and its synthesised count of 19,401 leaves the range of 16 to 32 entries for a
change once the top closes. No synthesis at another entry count was run.

## What is closed and what is open

Closed:

- The specification (spec/stq.rst), the interface document, the reference model and the self-checking testbench
  (twelve runs, 7 s in all). Mutants 29 of 30 over all modules and 20 of 20 in control logic, coverage 100% of
  lines and branches, in the sign-off's own runs.
- The bank partition: RTL at full size, synthesis, floorplan, scan (three chains of 1,480 flops), power grid,
  clock tree, routing, GDS, and a whole sign-off that passes in both modes (bank_signoff_2).
- The project's own checks on the bank: manufacturability rules (0 violations), floorplan and scan targets (13 of
  13), scan flush through every chain, four-state reset check on RTL and netlist, equivalence of the placed
  netlist with the RTL, SLVT share.
- Early sign-off (constraints and taps) at both levels in both modes, in CI.
- The findings of the design review and the second reading of the plan, each with its test
  (doc/design_review.rst): all closed but DR-7, DR-9 and P-2, which wait for the top's layout.

Open:

- The top does not route: 9,489 router violations at the hub and along T1 (top_route_4), so it has no
  extracted parasitics, no clean GDS and no sign-off of its own. The cut above the hub carries 4,226 nets, 1,442 of
  them bank outputs into a lane merge that is flat in the RTL. The next step is to merge the lanes bank by bank
  along the trunks, which takes about 1,000 wires off that cut, and then to route again.
- The top's routed setup slack (-622 ps inside the hub's select) and its placed slack (-98 ps, against the -56 ps
  allowed at placement).
- Rule checker on the routed top: 298 clock-layer findings (router stubs below M6 on clock nets).
- Flat timing across the hierarchy and the summed IR drop: the scripts exist (`make flat-timing`, `make ir-sum`)
  and fail as they must, since the top has no final netlist with parasitics and no sign-off report.
- One mutant survives (bank_rdy.sv line 30, the issued mark's slot compare stuck at 1 in one bank); the bench
  engineer's reasoning is that no port sequence shows it, but its proof timed out, so it stands as a survivor.
- The Murphi models (model/, `make model`, outside CI, about 13 minutes) pass at their small sizes, but the
  pipeline model follows the earlier 7-edge forwarding pipeline; the 8-edge pipeline of the specification is not
  modelled yet (doc/protocol_models.rst).
- The top's whole sign-off was started on top_final_1 as the session's last run; its first checks read
  structure failing on 26 unread inputs (now listed under [[allow]] with their reason), electrical failing on
  124 slew misses at SS, setup -117 ps at SS (87 endpoints, inside the hub's select), LVS 712 shorts, and a
  static IR drop of 2.19% on VDD and 2.98% on VSS at the top, which with the bank's adds to 2.35% and 3.13%
  (over 3% on VSS; estimates). Power and IR pass at the top's own level; the run's complete report is not part of
  this commit.
- The RTL is not frozen.

The pending list (signoff/pending) holds the items of the sign-off that are known to fail.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (about 8 minutes); the last line counts passed and failed checks |
| `make stq_bank-final`, `make abstract` | the bank from RTL to GDS, then its LEF and Liberty views for the top |
| `make stq_top-final` | the top from RTL to GDS, on the bank's views |
| `make signoff` | both levels from a clean tree to GDS, then the sign-off of each level |
| `make model` | the Murphi models of the protocol (outside CI; needs the `rumur` package) |

Every stage writes a database under `build/` and is redone only when the content of its inputs changes.

Tools that the project needs, besides make and Python 3: the sign-off command `signoff` (version 1.6d), which is
the project's sign-off (only `SIGNOFF PASS` counts), Verilator, Yosys, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. The ASAP7 kit is read from the OpenROAD flow scripts' platform folder (`$FLOW_HOME`); no kit file
is copied here.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` holds the register file's simulation model |
| `tb/` | the reference model (a SystemVerilog package) and the top-level testbench |
| `spec/` | the specification, "Greisen-STQ: specification" |
| `doc/` | interface, floorplan and clocking, constraints, design review record, protocol models |
| `constraints/` | the SDC of each level, both modes |
| `flow/` | the Tcl flow library (`flow/lib`) and the setup, floorplan, clock and ECO files of each block |
| `scripts/` | Python: manufacturability rules and their checker, floorplan checker, CI, scan flush, run records |
| `signoff/` | the sign-off configuration of each level, its locked limits, and the pending list |
| `runs/` | the run table `runs/runs.csv`, a record of each run that decided something, and layout pictures |
| `model/` | Murphi models of the link protocol and the pipeline |
| `tests/` | the project's own test inputs (`tests/cases/`) and the four-state reset benches |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |

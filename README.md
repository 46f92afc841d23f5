# Greisen-STQ

Greisen-STQ is the store queue of one core of a 64-core server processor that is hardened against
speculative side channels. It holds 192 stores in eight identical bank partitions of 24 entries, with the
address side in flops and the data side in six 32x46 register files per bank, and it drains committed,
untainted stores in program order to the L1 data cache, one 32-byte store a cycle. Loads search it two at
a time and get the youngest older store's data, or a wait, within eight cycles. It is built on ASAP7 for
900 MHz at the slow corner, as an L-shaped top around the eight hardened banks.

**Status: the bank is signed off, the top is not.** The bank partition passes the whole sign-off
(`SIGNOFF PASS stq_bank`, run bank_signoff_3 at commit aacf9f5). The top routes with no violation and has been
through a whole sign-off in both modes (top_signoff_2, on the layout top_final_3 of commit 7a19a38's flow): every
check passes but slack and electrical, which stay open in `signoff/pending`: setup at SS misses by 37 ps on 15 ends,
hold at FF by 5.3 ps on 21 ends, and one pin is over the slew limit. The RTL is frozen at commit 7ce67cd.

![The routed bank partition](runs/bank_signoff_1.png)

The routed top (run top_final_3):

![The top level](runs/top_final_3.png)

## Targets and results

| target (from the requirements) | required | measured | run |
|---|---|---|---|
| drains in a sustained workload | 1000 a kcycle (28.8 GB/s) | 1000 a kcycle | testbench workload, top_signoff_2 |
| load searches in that workload | 2000 a kcycle | 2000 a kcycle | testbench workload, top_signoff_2 |
| forwarding latency, no bank conflict | at most 8 cycles | 8 cycles | testbench workload, top_signoff_2 |
| bank: setup at SS, 1.111 ns | slack at least 0 | +83.6 ps | bank_signoff_3 (sign-off) |
| bank: hold at FF and SS | slack at least 0 | +5.4 ps (FF) | bank_signoff_3 (sign-off) |
| top: setup at SS, 1.111 ns | slack at least 0 | -37 ps on 15 of 14,728 ends (branch inputs into the allocation) | top_signoff_2 (sign-off) |
| top: hold at FF | slack at least 0 | -5.3 ps on 21 of 14,705 ends (store-data inputs) | top_signoff_2 (sign-off) |
| top: placed setup at SS | within 5% of the period (-56 ps) | -49 ps | top_place_7 |
| top: detailed route | no violation | 0 | top_route_8 |
| timing across the hierarchy, between registers | slack at least 0 | setup +30.5 ps (SS), hold +7.5 ps (FF) | `make flat-timing` on top_final_3 |
| clock skew through the hierarchy | at most 100 ps | 63.0 ps (SS), 51.5 (TT), 52.3 (FF) over 38,601 clock pins | `make flat-timing` on top_final_3 |
| static IR drop, both levels added | 3% a rail | 2.52% VDD, 1.97% VSS (estimates: the register files' power is the stated 1.2 mW) | `make ir-sum`: bank_signoff_3 plus top_signoff_2 |
| SLVT share | at most 28% of cells | 0% (LVT only, both levels) | `make vt-share` on top_final_3 |
| manufacturability rules | zero violations | bank 0/0/0; top 0 padding, 0 reserved-track, 51 clock-layer | rule checker on bank_signoff_3 and top_final_3 |
| bank: floorplan | 1.5:1 portrait, 48% starting utilisation | 77.76 x 116.64 um core, 1.500; 48.0% | floorplan checker on the placed bank |
| top: L outline, notch | about 30% | 25.7% (die 486.0 x 438.5 um) | floorplan checker on top_place_7 |
| cells a bank | about 24,000 | 19,401 synthesised, 25,979 placed with repair and hold buffers | bank_signoff_3 |
| cells of the top's own logic | about 16,000 | 14,773 synthesised, 63,892 in the layout (most of them repair and hold buffers) | top_signoff_2 |

Entries per bank stay at the planned 24 (192 entries): the placed bank, 25,979 cells with 2,100 hold buffers, lies
within 8% of the planned 24,000. No synthesis at another entry count was run.

## What is closed and what is open

Closed:

- The specification (doc/specification.rst), the interface document, the reference model and the self-checking testbench
  (twelve runs, about 7 s of simulation), with directed phases for every counterexample of the protocol models.
  Mutants 29 of 30 over all modules and 18 of 20 in control logic, coverage 100% of lines and branches, in the
  sign-off's own runs (top_signoff_2).
- The bank partition: RTL at full size, synthesis, floorplan, scan (three chains of 1,480 flops), power grid,
  clock tree, routing, GDS, and a whole sign-off that passes in both modes (bank_signoff_3).
- The top: floorplan, scan (27 chains), power grid, clock tree, a detailed route with no violation, GDS, and a whole
  sign-off in both modes (top_signoff_2, recorded in `runs/signoff.csv`) in which every check but slack and
  electrical passes on its items, drc, LVS and routing included. Its verdict line reads drc as failed only because
  the pending list still held a row for the V7 enclosure markers of top_final_2, which the ECO removed; that row is
  gone.
- The project's own checks: manufacturability rules (bank 0 violations), floorplan and scan targets (13 of 13 at
  each level), scan flush through every chain of both levels (3 and 27 chains), four-state reset check on RTL and
  synthesised netlist at both levels, equivalence of the placed netlist with the RTL at both levels (the top's
  with its eight banks as black boxes, on the RTL of commit 22c26a2, in 4 s of its 300 s budget), SLVT share, flat
  timing across the hierarchy at three corners, and the summed IR drop.
- Early sign-off (constraints and taps) at both levels in both modes, in CI.
- The findings of the design review, the second reading of the plan and the layout runs, each with its test or run
  (doc/design_review.rst): all closed.
- The protocol models (model/, `make model`, outside CI) follow the 8-edge pipeline and pass at their sizes
  (doc/protocol_models.rst).
- The RTL is frozen at commit 7ce67cd. After it, an RTL change needs a reason from a report, a review finding or a
  failing test, named in its commit message.

Open (the first three stand in `signoff/pending` for the top):

- Setup at SS: 15 ends miss by up to 37 ps, all branch resolution inputs (`br_res`, 610 ps budget from the south
  edge) into the allocation's write enables at the hub. A try that moved those registers under the hub routed
  clean but lost 141 ps elsewhere (top_route_9), so it was taken back. The fix to try first is to take the kill of
  a same-cycle allocation one register stage later, so that the branch inputs only reach a register beside them.
- Hold at FF: 21 store-data inputs miss by up to 5.3 ps, where the flow reads +7.5 ps; the port budgets count from
  a reference pin that the flow and the sign-off choose apart. Delay on those inputs by ECO is the next step.
- One pin over the slew limit at every corner (rebuffer19086/A, 340 ps against 320 ps).
- The rule checker's 51 clock-layer findings on the top (top_final_3): short stretches of clock trunk nets on M5.
  Routing the trunk nets first (the try of top_route_9) was taken back with that run.
- Weaknesses found and not mended: three mutants survive, within the bars. The one in bank_rdy.sv line 30 clears a
  drain-ready bit of the granted bank for a cycle, which the hub cannot see before the issue pointer has moved on,
  since the same bank's next store drains eight grants later; the two in the hub's age compares change only pairs
  of sequence numbers that cannot meet, since a store's seq and idx keep their low bits together. These are
  arguments, not proofs. The read of an entry at the very edge its next store's data are written cannot be reached
  with legal stimulus, so the bench checks the nearest case; the bench fails itself for any allocation offered
  while `alloc_ready` is low, which the specification allows.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (15 checks, about 9 minutes on a fresh clone); the last line counts passed and failed checks |
| `make stq_bank-final`, `make abstract` | the bank from RTL to GDS, then its LEF and Liberty views for the top |
| `make stq_top-final` | the top from RTL to GDS, on the bank's views |
| `make signoff` | both levels from a clean tree to GDS, then the sign-off of each level and the project's own checks |
| `make stq_top-sources` | the supply feed points for the sign-off's IR check, from the bump map |
| `make model` | the Murphi models of the protocol (outside CI; needs the `rumur` package) |

Every stage writes a database under `build/` and is redone only when the content of its inputs changes.

Tools that the project needs, besides make and Python 3: the sign-off command `signoff` (version 1.6d), which is
the project's sign-off (only `SIGNOFF PASS` counts), Verilator, Yosys, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. The ASAP7 kit is read from the OpenROAD flow scripts' platform folder (`$FLOW_HOME`); no kit file
is copied here.
The version that each tool printed for the recorded runs and the hand-off is listed in [tools/README.rst](tools/README.rst#versions).

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` holds the register file's simulation model |
| `tb/` | the reference model (a SystemVerilog package) and the top-level testbench |
| `doc/` | specification ("Greisen-STQ: specification"), interface, floorplan and clocking, constraints, design review record, protocol models |
| `constraints/` | the SDC of each level, both modes |
| `flow/` | the Tcl flow library (`flow/lib`) and the setup, floorplan, clock and ECO files of each block |
| `scripts/` | Python: manufacturability rules and their checker, floorplan checker, CI, scan flush, run records |
| `signoff/` | the sign-off configuration of each level, its locked limits, and the pending list |
| `runs/` | the run table `runs/runs.csv`, a record of each run that decided something, and layout pictures |
| `model/` | Murphi models of the link protocol and the pipeline |
| `tests/` | the project's own test inputs (`tests/cases/`) and the four-state reset benches |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |

# Greisen-STQ

Greisen-STQ is the store queue of one core of a 64-core server processor that is hardened against
speculative side channels. It holds 192 stores in eight identical bank partitions of 24 entries, with the
address side in flops and the data side in six 32x46 register files per bank, and it drains committed,
untainted stores in program order to the L1 data cache, one 32-byte store a cycle. Loads search it two at
a time and get the youngest older store's data, or a wait, within eight cycles. It is built on ASAP7 for
900 MHz at the slow corner, as an L-shaped top around the eight hardened banks.

**Status: the bank is signed off, the top is not.** The bank partition passes the whole sign-off
(`SIGNOFF PASS stq_bank`, run bank_signoff_3 at commit aacf9f5). The top routes with no violation and has been
through a whole sign-off in both modes (top_signoff_1, on the layout top_final_2 of commit 923f8ac): 23 checks
pass, and setup at SS (-37 ps on 15 ends), hold at FF (-8.3 ps on 25 ends), one pin over the slew limit and 40
via-enclosure markers stay open, as listed in `signoff/pending`. The RTL is frozen at commit 7ce67cd.

![The routed bank partition](runs/bank_signoff_1.png)

The routed top (run top_final_2):

![The top level](runs/top_final_2.png)

## Targets and results

| target (from the requirements) | required | measured | run |
|---|---|---|---|
| drains in a sustained workload | 1000 a kcycle (28.8 GB/s) | 1000 a kcycle | testbench workload, top_signoff_1 |
| load searches in that workload | 2000 a kcycle | 2000 a kcycle | testbench workload, top_signoff_1 |
| forwarding latency, no bank conflict | at most 8 cycles | 8 cycles | testbench workload, top_signoff_1 |
| bank: setup at SS, 1.111 ns | slack at least 0 | +83.6 ps | bank_signoff_3 (sign-off) |
| bank: hold at FF and SS | slack at least 0 | +5.4 ps (FF) | bank_signoff_3 (sign-off) |
| top: setup at SS, 1.111 ns | slack at least 0 | -37 ps on 15 of 14,728 ends (branch inputs into the allocation) | top_signoff_1 (sign-off) |
| top: hold at FF | slack at least 0 | -8.3 ps on 25 of 14,705 ends (store-data inputs) | top_signoff_1 (sign-off) |
| top: placed setup at SS | within 5% of the period (-56 ps) | -49 ps | top_place_7 |
| top: detailed route | no violation | 0 | top_route_8 |
| timing across the hierarchy, between registers | slack at least 0 | setup +20.5 ps (SS), hold +4.9 ps (FF) | `make flat-timing` on top_final_2 |
| clock skew through the hierarchy | at most 100 ps | 59.1 ps (SS), 56.4 (TT), 57.6 (FF) over 38,601 clock pins | `make flat-timing` on top_final_2 |
| static IR drop, both levels added | 3% a rail | 2.52% VDD, 1.97% VSS (estimates: the register files' power is the stated 1.2 mW) | `make ir-sum`: bank_signoff_3 plus top_signoff_1 |
| SLVT share | at most 28% of cells | 0% (LVT only, both levels) | `make vt-share` on top_final_2 |
| manufacturability rules | zero violations | bank 0/0/0; top 0 padding, 0 reserved-track, 54 clock-layer | rule checker on bank_signoff_3 and top_final_2 |
| bank: floorplan | 1.5:1 portrait, 48% starting utilisation | 77.76 x 116.64 um core, 1.500; 48.0% | floorplan checker on the placed bank |
| top: L outline, notch | about 30% | 25.7% (die 486.0 x 438.5 um) | floorplan checker on top_final_2 |
| cells a bank | about 24,000 | 19,401 synthesised, 25,979 placed with repair and hold buffers | bank_signoff_3 |
| cells of the top's own logic | about 16,000 | 14,773 synthesised, 63,290 in the layout (most of them repair and hold buffers) | top_signoff_1 |

Entries per bank stay at the planned 24 (192 entries): the placed bank, 25,979 cells with 2,100 hold buffers, lies
within 8% of the planned 24,000. No synthesis at another entry count was run.

## What is closed and what is open

Closed:

- The specification (spec/stq.rst), the interface document, the reference model and the self-checking testbench
  (twelve runs, about 7 s of simulation), with directed phases for every counterexample of the protocol models.
  Mutants 29 of 30 over all modules and 18 of 20 in control logic, coverage 100% of lines and branches, in the
  sign-off's own runs (top_signoff_1).
- The bank partition: RTL at full size, synthesis, floorplan, scan (three chains of 1,480 flops), power grid,
  clock tree, routing, GDS, and a whole sign-off that passes in both modes (bank_signoff_3).
- The top: floorplan, scan (27 chains), power grid, clock tree, a detailed route with no violation, GDS, and a whole
  sign-off in both modes (top_signoff_1) in which lock, design, size, structure, bench, coverage, placement, equiv,
  crossings, rtl, parasitics, corners, power, gatesim, grid, macros, mutants, clocks, exceptions, constrained, sdc,
  ir and goals pass, and routing, LVS and the levels' tie pass on their items.
- The project's own checks: manufacturability rules (bank 0 violations), floorplan and scan targets (13 of 13 at
  each level), scan flush through every chain of both levels (3 and 27 chains), four-state reset check on RTL and
  synthesised netlist at both levels, equivalence of the bank's placed netlist with the RTL, SLVT share, flat
  timing across the hierarchy at three corners, and the summed IR drop.
- Early sign-off (constraints and taps) at both levels in both modes, in CI.
- The findings of the design review, the second reading of the plan and the layout runs, each with its test or run
  (doc/design_review.rst): all closed.
- The protocol models (model/, `make model`, outside CI) follow the 8-edge pipeline and pass at their sizes
  (doc/protocol_models.rst).
- The RTL is frozen at commit 7ce67cd. After it, an RTL change needs a reason from a report, a review finding or a
  failing test, named in its commit message.

Open (each stands in `signoff/pending` for the top):

- Setup at SS: 15 ends miss by up to 37 ps, all branch resolution inputs (`br_res`, 610 ps budget from the south
  edge) into the allocation's write enables at the hub. A try that moved those registers under the hub routed
  clean but lost 141 ps elsewhere (top_route_9), so it was taken back.
- Hold at FF: 25 store-data inputs miss by up to 8.3 ps, where the flow read +5.3 ps. The final stage's ECO now
  repairs hold with a 20 ps margin; its layout (top_final_3) has no whole sign-off yet.
- One pin over the slew limit at every corner (341 ps against 320 ps).
- 40 markers of V7.M7.EN.1 at the ends of M7 straps in the windows the deck checked; the ECO now removes the V7
  vias at the straps' ends (top_final_3, not yet signed off).
- The top has no recorded row in `runs/signoff.csv`, since no run of it passes.
- The project's own equivalence check of the top's placed netlist ends without an answer: it found no relation
  between the registers within its 300 s budget (exit 2), which counts as a failure. The sign-off's own equiv
  check passes on the top (6 of 6 items).
- The rule checker's 54 clock-layer findings on the top: short stretches of 11 clock trunk nets on M5. Routing the
  trunk nets first (the try of top_route_9) was taken back with that run.
- Weaknesses found and not mended: three mutants survive (bank_rdy.sv line 30, and two of the hub's age compares),
  each argued in the bench's log to be invisible at the ports, since the idx and seq of a store keep their low bits
  together; the read of an entry at the very edge its next store's data are written cannot be reached with legal
  stimulus, so the bench checks the nearest case only; the bench fails itself for any allocation offered while
  `alloc_ready` is low, which the specification allows.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (about 8 minutes); the last line counts passed and failed checks |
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

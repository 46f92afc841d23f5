# Greisen-STQ

Greisen-STQ is the store queue of one core of a 64-core server processor that is hardened against
speculative side channels. It holds 192 stores in eight identical bank partitions of 24 entries, with the
address side in flops and the data side in six 32x46 register files per bank, and it drains committed,
untainted stores in program order to the L1 data cache, one 32-byte store a cycle. Loads search it two at
a time and get the youngest older store's data, or a wait, within eight cycles. It is built on ASAP7 for
900 MHz at the slow corner, as an L-shaped top around the eight hardened banks.

**Status: release 1.0, both levels signed off.** Release 1.0 is commit dc9acb3 (tag v1.0). A fresh clone of
it with an empty build folder ran `make release` once: both levels from RTL to GDS, `make signoff` with every
project check, then the sign-off under the release bars at both levels and the hand-off views. Every verdict
reads SIGNOFF PASS (`stq_bank` and `stq_top`, in `make signoff` and under `--release`), and the three exit
criteria of the requirements hold on that one run (runs/release_1_0.rst).

![The routed top with its eight banks (top_final_4)](runs/top_final_4.png)

## Targets and results

Every figure below is from the release 1.0 run of commit dc9acb3 (runs/release_1_0.rst): its sign-off reports
at both levels and the project's checks on the same build. They equal those of the earlier runs bank_signoff_4
and top_signoff_4, which built the same layouts.

| target (from the requirements) | required | measured | run |
|---|---|---|---|
| drains in a sustained workload | 1000 a kcycle (28.8 GB/s) | 1000 a kcycle | testbench workload, release_1_0 |
| load searches in that workload | 2000 a kcycle | 2000 a kcycle | testbench workload, release_1_0 |
| forwarding latency, no bank conflict | at most 8 cycles | 8 cycles | testbench workload, release_1_0 |
| bank: setup at SS, 1.111 ns | slack at least 0 | +81.3 ps | release_1_0, bank |
| bank: hold at FF and SS | slack at least 0 | +4.3 ps (FF), +18.1 ps (SS) | release_1_0, bank |
| top: setup at SS, 1.111 ns | slack at least 0 | +13.9 ps | release_1_0, top |
| top: hold at FF and SS | slack at least 0 | +4.0 ps (FF), +16.3 ps (SS) | release_1_0, top |
| detailed route | no violation | 0 at both levels | release_1_0 (layouts as top_final_4, bank_final_4) |
| timing across the hierarchy, between registers | slack at least 0 | setup +17.5 ps (SS), hold +11.2 ps (FF) | `make flat-timing`, release_1_0 |
| clock skew through the hierarchy | at most 100 ps | 54.8 ps (SS), 43.2 (TT), 48.5 (FF) over 38,601 clock pins | `make flat-timing`, release_1_0 |
| static IR drop, both levels added | 3% a rail | 2.512% VDD, 1.995% VSS (estimates: the register files' power is the kit's model plus the stated 1.2 mW) | `make ir-sum`, release_1_0 |
| SLVT share | at most 28% of cells | 0% (LVT only, both levels) | `make vt-share`, release_1_0 |
| manufacturability rules | zero violations | 0 padding, 0 reserved-track, 0 clock-layer at each level | rule checker on both final DEFs, release_1_0 |
| bank: floorplan | 1.5:1 portrait, 48% starting utilisation | 77.76 x 116.64 um core, 1.500; 48.0% | floorplan checker, 13 of 13 targets, release_1_0 |
| top: L outline, notch | about 30% | 25.7% (die 486.0 x 438.5 um, 213,101 um2 of the 213,200 allowed) | floorplan checker, 13 of 13 targets, release_1_0 |
| cells a bank | about 24,000 | 19,401 synthesised, 25,963 placed | release_1_0, bank |
| cells of the top's own logic | about 16,000 | 14,716 synthesised, 65,676 placed | release_1_0, top |
| cells of the whole block | about 208,000 | 273,380 placed (1.31 times) | `make vt-share`, release_1_0 |

Entries per bank stay at the planned 24 (192 entries). No synthesis at another entry count was run.

The placed cells of the top are mostly what layout adds: 36,587 repair buffers (21,373 for setup, 10,266
for slew), 10,029 hold buffers, 3,706 clock tree cells (3,139 of them latency padding that evens out the
gated branches) and 886 ties, beside 11,090 logic cells, 3,014 registers and 364 clock gates. The
broadcasts from the hub to eight banks across the L (30,216 cells) and the response lanes (21,151) hold
most of them. Of the 391.3 mW at SS, 297.7 mW are the 48 register files (the kit's model, 240.1 mW, plus
the 57.6 mW that the sign-off adds at the stated 1.2 mW a macro), 25.4 mW the clock network, and 39.4 mW
the top's own cells, 25.2 mW of them in repair and hold buffers (runs/top_final_4_cells.rst). Whether the
stated 1.2 mW a macro should replace the kit model's figure rather than add to it is not settled here.

## What is closed and what is open

Closed:

- Release 1.0 (commit dc9acb3): from a clean checkout, `make release` passed the whole sign-off at both levels in
  `make signoff` and under the release bars, with every project check and the hand-off views, in 108 minutes
  (runs/release_1_0.rst). The exit criteria of the requirements hold on that one run:

  | exit criterion | result | figures (release_1_0) |
  |---|---|---|
  | one `make signoff` run passes at the partition and at the top | met | SIGNOFF PASS stq_bank and stq_top |
  | the rule script reports zero violations at both levels | met | 0 padding, 0 reserved-track, 0 clock-layer at each level |
  | the testbench measures one drain per cycle and forwarding within 8 cycles | met | 1000 drains a kcycle, forwarding latency at most 8 cycles |

- The specification (doc/specification.rst), the interface document, the reference model and the self-checking
  testbench (twelve runs), with directed phases for every counterexample of the protocol models, for branch
  resolutions and kills in and after the cycle of an allocation, and with allocations offered while
  `alloc_ready` is low. Mutants 29 of 30 over all modules and 18 of 20 in control logic, coverage 100% of lines
  and branches (release_1_0). The five surviving mutants (three of the top's draw, two of the bank's) are shown by
  seven SymbiYosys proofs (`make proofs`) not to change an output under the link rules, and each proof fails on
  a changed copy of the RTL that it reads (`make proofs-bad`, 9 changed copies; doc/surviving_mutants.rst).
  Two of the proofs (`bank_age_order`, commit 925e697, and `reset_after_grant`, commit 1f9a717) came after the
  release commit; the proofs read only the RTL, which they share with it.
- The top's setup miss of top_signoff_2: the branch inputs now end at their first register (review row P-5,
  runs/top_final_4.rst).
- The hold miss on store-data inputs: the flow now reads the port budgets on estimated or extracted wires, as
  the sign-off does; the remaining difference (5.8 ps on the worst path) sets the ECO's hold margin.
- The slew pin: the top's layout stages keep slews 20 ps under the cells' limit.
- The clock-layer rule at the top: trunk nets that leave M6/M7 are routed again without the double-spacing rule
  in the ECO (51 findings on top_final_3, 0 on top_final_4).
- The project's own checks, each shown failing on a bad input where the project wrote it: manufacturability
  rules, floorplan and scan targets, scan flush, four-state reset, equivalence of the placed netlists at both
  levels (the top's with its banks as black boxes; since commit ad99e51 with the registers paired one to one,
  which passed on the release build, bank in 50 s and top in 34 s; runs/release_1_0.rst), SLVT share, flat timing and the summed IR drop. CI's reading
  of the sign-off's verdict fails on a log without a verdict line (scripts/test_ci.py).
- The hand-off views: `make handoff` builds and reads back GDS, LEF, Liberty at three corners, netlists, SPEF
  and the SDC of each mode for both levels (doc/integration.rst); HANDOFF PASS in the release run. Each level's
  Liberty views keep slow above typical above fast in every clock-to-output table (a check added in commit
  99df2c8 and run on the release build), so no view was written with another corner's delays.
- The findings of the design review, the second reading of the plan and the layout runs, each with its test or
  run (doc/design_review.rst).

Open:

- No sign-off item is open. The weaknesses below are known and stay listed.
- Weaknesses: the proofs for surviving mutant 109 leave one step to the RTL's reading (that the select of a
  bank with candidates names the youngest of an order that `bank_age_order` proves transitive; a hit without one
  would read slot 0, and the bench checks every hit's data); `reset_after_grant` assumes a reset of at least two
  cycles (the specification asks for 16) and models the bank's side of mutants 14 and 20 from the RTL; the
  bad-input runs search deeper than the proofs (to 12 steps) to find their failing traces; the paired
  equivalence lets off clock gates taken as enables, either polarity of a register (the scan flops have only
  QN) and, at the top, the control rule, each named in its pass line; the read of an entry at the very edge its
  next store's data are written cannot be reached with legal stimulus, so the bench checks the nearest case; the
  hand-off SPEF is one file for every corner (the kit's extraction rules hold one model) and the top's Liberty
  has no scan arcs; the route stage's setup repair on global-route estimates was taken back by the router on
  top_route_10 for a cause not found (runs/top_final_4.rst); the register files' power rests on the kit's fake
  model.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (18 checks; 14 min 54 s on a fresh clone of commit 7b6e8ed, all passing); the last line counts passed and failed checks |
| `make stq_bank-final`, `make abstract` | the bank from RTL to GDS, then its LEF and Liberty views for the top |
| `make stq_top-final` | the top from RTL to GDS, on the bank's views |
| `make signoff` | both levels from a clean tree to GDS, then the sign-off of each level and the project's own checks |
| `make release` | `make signoff`, then `signoff run signoff/NAME.toml --release` at both levels (reports in `build/release/`), then `make handoff` |
| `make stq_top-sources` | the supply feed points for the sign-off's IR check, from the bump map |
| `make model` | the Murphi models of the protocol (outside CI; needs the `rumur` package) |
| `make proofs` | the proofs that the surviving mutants cannot change an output (SymbiYosys with Yices and ABC) |
| `make proofs-bad` | each proof run on changed copies of the RTL that it reads, where it must fail |
| `make handoff` | the hand-off views of both levels into `build/handoff`, each read back |
| `make cell-breakdown` | cells, areas and power of both levels by kind and function |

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
| `tests/` | the project's own test inputs (`tests/cases/`), the four-state reset benches and the mutant proofs (`tests/formal/`) |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |

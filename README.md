# Greisen-STQ

Greisen-STQ is the store queue of one core of a 64-core server processor that is hardened against
speculative side channels. It holds 192 stores in eight identical bank partitions of 24 entries, with the
address side in flops and the data side in six 32x46 register files per bank, and it drains committed,
untainted stores in program order to the L1 data cache, one 32-byte store a cycle. Loads search it two at
a time and get the youngest older store's data, or a wait, within eight cycles. It is built on ASAP7 for
900 MHz at the slow corner, as an L-shaped top around the eight hardened banks.

**Status:** release 1.2.1 (commit cfc6848) mends a design fault of release 1.2, whose bank search compared a
tainted store address. `make signoff` passed at both levels on cfc6848 (SIGNOFF PASS stq_bank and SIGNOFF PASS
stq_top), with every project check; its release bars and hand-off views have not run.

Release 1.2 is commit b4c4576, release 1.1 commit 1882aa8 and release 1.0 commit dc9acb3. Each release is built
again from its commit hash, on a fresh clone beside the locked limits (`git checkout HASH`, then `make release`); no
tag names a release. Release 1.2's layout has the fault above. The two targets of the work since release 1.0, placed
cells and power, are missed and stand in signoff/pending with their best figures and causes.

Release 1.3 (spare cells) is deferred. The flow places spare groups at a level whose setup sets `spare_pitch`; the
present layout sets it at neither level, and the settings stand commented out. The spares ran at commit c67738d,
where the bank signed off with them and the top's final stage did not close (runs/release_1_3_candidate.rst and
runs/release_1_3_trials.rst); `make spare-report` is not part of `make signoff`.

![The routed top with its eight banks (release 1.2.1, commit cfc6848)](runs/top_final_12.png)

## Targets and results

Every figure below is from the release 1.2.1 run of commit cfc6848 (runs/release_1_2_1.rst): its `make signoff`
reports at both levels, the project's checks and `make cell-breakdown` on the same build, but the IR drop at every
phase of the bump grid, which comes from `make ir-phase` on the run named in its row. Release 1.2's figures are in
runs/release_1_2.rst, release 1.1's in runs/release_1_1.rst and release 1.0's in runs/release_1_0.rst.

| target (from the requirements) | required | measured | run |
|---|---|---|---|
| drains in a sustained workload | 1000 a kcycle (28.8 GB/s) | 1000 a kcycle | testbench workload, release_1_2_1 |
| load searches in that workload | 2000 a kcycle | 2000 a kcycle | testbench workload, release_1_2_1 |
| forwarding latency, no bank conflict | at most 8 cycles | 8 cycles | testbench workload, release_1_2_1 |
| bank: setup at SS, 1.111 ns | slack at least 0 | +80.4 ps | release_1_2_1, bank |
| bank: hold at FF and SS | slack at least 0 | +9.8 ps (FF), +14.0 ps (SS) | release_1_2_1, bank |
| top: setup at SS, 1.111 ns | slack at least 0 | +36.1 ps | release_1_2_1, top |
| top: hold at FF and SS | slack at least 0 | +11.0 ps (FF), +15.7 ps (SS) | release_1_2_1, top |
| slew of every pin | at most 320 ps (cells' limit) | 262.8 ps at the top, 244.4 ps in a bank | release_1_2_1 |
| detailed route | no violation | 0 at both levels | release_1_2_1 |
| timing across the hierarchy, between registers | slack at least 0 | setup +38.4 ps (SS), hold +11.0 ps (FF) | `make flat-timing`, release_1_2_1 |
| clock skew through the hierarchy | at most 100 ps | 69.7 ps (SS), 46.4 (TT), 38.2 (FF) over 38,601 clock pins | `make flat-timing`, release_1_2_1 |
| static IR drop, both levels added | 3% a rail | 2.559% VDD, 2.316% VSS (estimates, see below) | `make ir-sum`, release_1_2_1 |
| the same at the worst phase of the chip's bump grid | 3% a rail | about 2.62% VDD, 2.316% VSS (estimates: the ir check run alone, with its difference from the whole sign-off added; "Greisen-STQ: integration notes", section Power) | `make ir-phase`, release_1_2_1 (4 phases) and trial G (12 of 16) |
| SLVT share | at most 28% of cells | 0% (LVT only, both levels) | `make vt-share`, release_1_2_1 |
| manufacturability rules | zero violations | 0 padding, 0 reserved-track, 0 clock-layer at each level | rule checker on both final DEFs, release_1_2_1 |
| bank: floorplan | 1.5:1 portrait, 48% starting utilisation | 77.76 x 116.64 um core, 1.500; 48.0% | floorplan checker, 13 of 13, release_1_2_1 |
| top: L outline, notch | about 30% (this work: 29 to 31%) | 29.3%: notch 260.1 x 239.8 um in 486.0 x 438.5 um; plain channels at most 9.94 um | floorplan checker, 13 of 13, release_1_2_1 |
| cells a bank | about 24,000 | 19,429 synthesised, 24,439 placed | release_1_2_1, bank |
| cells of the top's own logic | about 16,000 | 14,763 synthesised, 58,301 placed | release_1_2_1, top |
| cells of the whole block | about 208,000 (this work's target: at most 230,000) | 253,813 placed (8 x 24,439 + 58,301; 1.22 times); missed | `make cell-breakdown`, release_1_2_1 (runs/release_1_2_1_cells.rst) |
| power other than the register files | this work's target: at most 79.6 mW | 91.34 mW at the typical corner (389.29 mW in all, 297.95 mW of it the register files); missed | `make cell-breakdown`, release_1_2_1 |

Entries per bank stay at the planned 24 (192 entries).

Release 1.2 against release 1.2.1 (whole block):

| figure | release 1.2 (b4c4576) | release 1.2.1 (cfc6848) |
|---|---|---|
| sign-off verdicts in make signoff, bank / top | PASS / PASS | PASS / PASS |
| planned span repeaters at the top | 2,119 | 5,001 |
| placed cells | 253,601 | 253,813 |
| power in all / other than the register files | 389.7 / 91.6 mW | 389.3 / 91.3 mW |
| setup at SS, bank / top | +71.3 / +11.4 ps | +80.4 / +36.1 ps |
| hold at FF, bank / top | +7.9 / +10.9 ps | +9.8 / +11.0 ps |
| worst slew, top | 283.6 ps | 262.8 ps |
| static IR drop at the top, VDD / VSS | 2.756% / 2.091% | 2.349% / 2.136% |
| flat timing: setup SS / hold FF / skew SS | +16.0 / +11.5 / 76.7 ps | +38.4 / +11.0 / 69.7 ps |

The top's setup margin is back to +36.1 ps (release 1.2: +11.4 ps), with the setup margin of 30 ps in its final repair; its IR drop on VDD fell from 2.756% to 2.349% with the rows north of the spine carried to a strap, and the flat skew at SS from 76.7 to 69.7 ps. The 2,882 more planned span repeaters add cells and broadcast power (runs/release_1_2_1_cells.rst).

The sign-off computes power at the typical corner, since its configuration names no other. It adds the stated
1.2 mW to each register file's instance on top of the kit model's power of it, so the power and IR figures count
both and lie above what the requirements take (1.2 mW a macro).

## What is closed and what is open

Closed:

- Release 1.2.1 (commits 7492bc6 to cfc6848; runs/release_1_2_1.rst): a tainted store address is not compared in
  the bank's search (`rtl/bank_cam.sv`), with the specification's bench and its case `taint_address_hidden`; the
  bank's bench runs include the bank test, which catches two mutants of the age matrix that the new RTL brought into
  the bank's draw; the bank's outline frozen at 79.92 x 118.80 um (the sign-off goal of at most 9,500 um2, which the
  new netlist sized at 48% would have broken by a site and a row); planned repeaters on tree spans over 110 um at
  the top, which took the top's global route from 30,957 to 21,898 tracks over 115% and let its final stage close
  (trials A to G, runs/release_1_2_1_trials.rst); the IR drop of both levels at every phase of the chip's bump grid
  (`make ir-phase`); the flow's margin fixes found on release 1.2's build (setup margin 30 ps at the top, rows cut
  round T1's corners ending at a strap, late register taps giving back pads; runs/release_1_3_trials.rst).
- Release 1.2 (commits 1400f9d to b4c4576; runs/release_1_2.rst): the top's outline e3 with the notch at 29.3% of
  the bounding box (window 29 to 31% in the floorplan checker, with release 1.1's 25.7% outline as a planted case
  that fails it), planned from five arrangements and one review of the plan (design review rows O-1 to O-13,
  floorplan document, "The release 1.2 outline"); 2,119 planned repeaters on tree spans over 140 um; a route-stage
  split of tree spans whose global-route slew reads over 240 ps (208 spans in the release); supply feed points
  generated from the floorplan (`make stq_top-sources`); and two final-stage steps on extracted wires: the bank taps
  padded against the top's registers (`flow/lib/clock_offsets.tcl`; one pad on T1's south tap took the offset of
  u_bank0 and u_bank1 at FF from +21.0 ps on the third candidate to +11.1 ps), and up to three rounds that buffer
  every load pin over 300 ps (7 nets, then 1, then none). The first two candidates, on outline e2, failed in the
  top's final stage; the third (09ea849, e3) failed on stale feed points and on that offset
  (runs/release_1_2_candidate.rst).
- Release 1.1 (commits 3e26515 to 1882aa8; runs/release_1_1.rst): hold budgets between the
  levels derived and set in both levels' constraints (12 ps on a bank's broadcast inputs, 0 on its own wires; timing
  constraints document, "Hold budgets"), reviewed before the layout runs from the requirements and the plan alone
  (rows H-1 to H-12 of doc/design_review.rst) and proved by flat timing, which also bounds each bank's offset
  against the top's registers (40/30/20 ps at SS/TT/FF); broadcast trees planned along the trunks and the spine
  (8,048 node buffers on 1,006 nets); the placement's clock model mended (the banks' clock pins had been taken 176 ps
  early); bank outputs through ``BUFx6f``; scan chains re-ordered along the clock tree (scan-link hold buffers 761 ->
  78 a bank); the top's clock padding per tap with two trunks (3,139 -> 95 pads on the first candidate, clock tree
  power 6.87 -> 3.48 mW on the second) and a repeater half way up T1 on the bank trunk, which brought the offset
  against banks 6 and 7 at FF from -23.9 ps (trial build trialA) to -8.9 ps; the bank's ECO routes clock trunk nets
  that leave M5/M6 again (the first candidate's failure); the top's ECO reads its extraction in the timer, so its
  port budgets and the slew step see extracted wires (it freed 53 tree nodes to repair on the second candidate,
  none before). The top's timing views for shift (`stq_top_shift_*.lib`) are written and read back by `make
  handoff` (HANDOFF PASS, 21 views, in the release 1.1 run). The ECO puts a ``BUFx12f`` half way along every tree span still over 280 ps after
  repair (17 spans; the top's worst slew 332.3 ps on the second candidate, 292.9 ps in the release).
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
- The top's setup miss of top_signoff_2: the branch inputs now end at their first register (review row P-5):
  on a rebuild of release 1.1, `make branch-fanout` finds the 32 branch inputs reaching only their own registers,
  those registers' clock gates and the register of `alloc_ready`.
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
  and the SDC of each mode for both levels (doc/integration.rst); HANDOFF PASS in the runs of releases 1.0, 1.1 and 1.2. Each level's
  Liberty views keep slow above typical above fast in every clock-to-output table (a check added in commit
  99df2c8 and run on the release build), so no view was written with another corner's delays.
- The findings of the design review, the second reading of the plan and the layout runs, each with its test or
  run (doc/design_review.rst).

Open:

- Release 1.2.1's release bars at both levels and the hand-off views of its build have not run on commit
  cfc6848.
- Release 1.3 (spare cells), deferred. `flow/lib/spares.tcl` places spare groups (floorplan document, "Spare
  cells"; design review rows SC-1 to SC-9) where a level's setup sets `spare_pitch`, which the present layout does
  not. At commit c67738d, with spares, the bank passed its whole sign-off and the top's final stage did not close.
- Two builds of one commit cannot be compared by the sign-off's frozen check, which refuses a start that equals the
  final layout and cannot read the flow's database: `make build-compare` records that check's verdict and compares
  both builds' placed DEF, final database, DEF, GDS, netlist and SPEF byte for byte in its stead (signoff/pending,
  row `build_compare`, a 'tool:' row). On c67738d the two bank builds are the same file for file.
- Tree spans that routing takes round detours are still mended after the fact: in release 1.2.1 the final stage
  split 20 spans over 280 ps after repair and 1 load pins over 300 ps in its last rounds. The
  detailed router takes some spans round the junctions of T1 and T2 with the spine (up to 2.2 times their length on
  trial A), which the route stage's estimate does not show; a greatest length set on the spans did not shorten them
  (trial F).
- Cell target (at most 230,000 placed cells) and power target (other than the register files at most 79.6 mW):
  both missed in release 1.2.1 (figures under "Targets and results"). Both stand in signoff/pending, rows
  `cell_target` and `power_target`, with their best figures and causes.
- The flow's extraction and the sign-off's differ on slow clock edges: on trial build trialA the sign-off's put banks
  6 and 7 16 ps later than the flow's, with the nets' totals alike, and on the third release 1.2 candidate up to 8 ps
  at SS. The clock stage's estimates also put the routed trunks' long wires too early. The trunks' slews are kept
  low, and since release 1.2 the final stage corrects the bank taps' offsets on its own extraction, by whole pads
  (about 20 ps at SS and 11 at FF), so up to half a pad and the extraction difference stay in the offsets.
- Weaknesses: the proofs for surviving mutant 109 leave one step to the RTL's reading (that the select of a
  bank with candidates names the youngest of an order that `bank_age_order` proves transitive); `reset_after_grant`
  assumes a reset of at least two cycles (the specification asks for 16) and models the bank's side of mutants 14
  and 21 from the RTL; the bad-input runs search deeper than the proofs (to 12 steps); the paired equivalence lets
  off clock gates taken as enables, either polarity of a register and, at the top, the control rule, each named in
  its pass line; the read of an entry at the very edge its next store's data are written cannot be reached with
  legal stimulus, so the bench checks the nearest case; the hand-off SPEF is one file for every corner; no lock-up
  latch stands where a scan chain crosses between clock taps (the scan flush and the paired equivalence cannot
  follow one), so those 17 crossings are left to hold repair; the register files' timing and power rest on the
  kit's fake model (H-10).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (21 checks; the last full run on record, of commit e604f10 with 20 checks, took about 13 minutes on a fresh clone with an empty HOME, all passing; the added check, the bump-phase IR table on planted reports, passed alone on this commit's scripts); the last line counts passed and failed checks |
| `make stq_bank-final`, `make abstract` | the bank from RTL to GDS, then its LEF and Liberty views for the top |
| `make stq_top-final` | the top from RTL to GDS, on the bank's views |
| `make signoff` | both levels from a clean tree to GDS, then the sign-off of each level and the project's own checks |
| `make release` | `make signoff`, then `signoff run signoff/NAME.toml --release` at both levels (reports in `build/release/`), then `make handoff` |
| `make stq_top-sources` | the supply feed points for the sign-off's IR check, from the bump map |
| `make ir-phase` | the IR drop of both levels added at 4 x 4 phases of the chip's bump grid over one pitch, each by the sign-off's own ir check on the final top (about 16 minutes a phase, four side by side; after `make signoff`, whose bank report it reads) |
| `make model` | the Murphi models of the protocol (outside CI; needs the `rumur` package) |
| `make proofs` | the proofs that the surviving mutants cannot change an output (SymbiYosys with Yices and ABC) |
| `make proofs-bad` | each proof run on changed copies of the RTL that it reads, where it must fail |
| `make handoff` | the hand-off views of both levels into `build/handoff`, each read back |
| `make cell-breakdown` | cells, areas and power of both levels by kind and function |
| `make spare-report` | the spare cells of both levels: groups, kinds, share of the placed area, largest distance to a spare of each kind, ties, open outputs, no spare on a scan path or moved since placement; the present layout has no spares, so it fails there, and it is not part of `make signoff` |
| `make build-compare OTHER_BUILD=DIR` | the sign-off's frozen check of this build's final layouts against another build's, then the byte comparison of both builds' final databases that stands in for it (see "Open") |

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

# Junagadh-MC

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors and reference windows and
returns bi-predicted 10-bit 4:2:0 samples as 4x4 tiles in decode order. It is
built in ASAP7 as eight copies of one hardened prediction partition
(`evc_part`) around a spine of top logic (`evc_inter`). Release 1.0 runs at
1.0 GHz. Release 1.1 adds `PART_EN` at 0x024, which leaves chosen partitions
out of dispatch, as a functional ECO on the released top. Release 1.2 is to
be an 1100 MHz grade of release 1.1's function.

<img src="runs/img/evc_inter_fourth_layout.png" width="420" alt="evc_inter, fourth layout">

The top's final layout (run *Top Level: Fourth Layout*) with its eight partitions.

**Status.** Releases 1.0 (commit 5fa3055) and 1.1 (commit 132c260) are
signed off, without a git tag. Release 1.1 stops dispatching after a
power-on in which `rst_n` and `aresetn` are never low together, when
`PART_EN` powers up at 0. Release 1.1.1 mends this in the partition-enable
patch: `PART_EN` at 0 is set to 0xFF at the next `clk` edge. Release 1.1.1
is not signed off, so release 1.1 (commit 132c260) still hangs after a
power-on with the resets apart when `PART_EN` powers up at 0.

Release 1.1.1 as an ECO on release 1.0's top could not keep within the ECO's
bound of 850 rerouted nets (second layout, built at 413f172: 1,110; third
layout, built at 8fed988: 971). Its top is therefore laid out anew from the
patched copy, around the released partition, as level `evc_inter_1_1_1` (run
*Release 1.1.1: PART_EN Power-On Mend*, section Fourth layout). That layout
has not finished. It is built from a clean clone of 5ef2824 with an empty
build folder: its partition passes sign-off with `--release` (SIGNOFF PASS,
setup +27.6 ps, hold +7.0 ps), and the top is routed with no violation, at
setup +9.2 ps and hold -9.7 ps before its ECO rounds (the first round's
extraction; +13.8 ps and +5.8 ps after global route, no overflow).
`make signoff` (all three levels, release 1.1.1's top among them, with
flat timing and the own checks) and `make handoff` (release 1.1.1's top
with the released partition) build this layout and do not yet pass: the
top's ECO rounds, finish and sign-off have not run, and release 1.0's top
has not been rebuilt on the current machine.
The last layout of the mend whose
checks ran is the ECO's second layout, built at 413f172: flat timing passed
in all eight contexts, the power-on runs passed on its netlists, its own
checks and hand-off read-backs passed, and its sign-off with `--record`
failed `goals` alone. The ECO's scripts, the held-wire and special-wire
routes among them (`make PE_HOLD_WIRES=fixed` or `special`), stay in the
tree outside `make signoff`, CI and the hand-off, and run as they did at
8fed988 (`make pe-gds`, `make pe-signoff`).

The 1100 MHz grade (release 1.2) is not released. Its partition passes
sign-off with `--record` (run *Grade Third Pass*, built at 8b5adeb). Its
top, built on that partition at 74b9912, fails sign-off on setup and
port-register skew.

## Targets and results

Release 1.0's figures come from runs *Partition Fifth Layout*, *Top Level:
Fourth Layout* and *Fourth Flat Timing*, which run *Release 1.0: Clean
Build* reproduced byte for byte at c2643e0. Release 1.1's come from run
*Release 1.1: Clean Build* at b417f12 and run *Partition Enable ECO*. Each
build commit differs from its release commit only in documents and records.
The grade's come from its placement with ideal clocks (run *Grade Trial
Placement*), the first pass (run *Grade First Pass*, commit cc36a24) and
the second pass (run *Grade Second Pass*: the partition built at 531daee,
the top's clock tree and global route at cf28573 and c5e143f) and the third
pass (run *Grade Third Pass*: the partition's ECO round at 8b5adeb, the
top at 74b9912). Power and IR drop rest on the SRAM's abstract
model and are estimates. The run table is `runs/index.rst`.

| target | specification | release 1.0 | release 1.1 (ECO top, released partition) | 1100 MHz grade |
|---|---|---|---|---|
| partition throughput, refined bi 16x16 | at most 420 cycles per job | 399.6 | as released | 399.6 |
| unit throughput, refined bi 16x16 | at most 64 cycles per job (grade 58) | 50.5 | 50.5 with `PART_EN` at 0xFF | 50.5 (bench on the grade's copy) |
| 8x8 bi units, and seven partitions enabled | reported | 17.0 per 8x8 job | 17.0; 58.1 per 16x16 job with seven | 17.0; 58.1 |
| fill latency, port to SRAM write in row 4 | at most 5 cycles | 5 | 5 | 5 (on the grade's RTL) |
| cells, partition and top | ceilings 52,000 and 28,000 | 42,877 and 18,764 after synthesis | top 18,890 after synthesis, 38,932 placed | 42,885 and 18,898 after synthesis (trial 1) |
| outlines, partition and top | 23,700 and 235,500 um2 | 23,669 and 235,304 um2 | unchanged (`frozen`) | partition 23,669 um2; top kept (`frozen` passes) |
| setup at SS, hold at FF, partition | no negative slack | +26.8 ps, +8.9 ps | as released | +10.4 ps, +2.2 ps (shift), third pass |
| setup at SS, hold at FF, top | no negative slack | +7.6 ps, +8.0 ps | +13.6 ps, +4.8 ps | -26.3 ps, hold passes (sign-off, third pass) |
| port registers against the mean clock arrival | within 5% of the period | partition 49.0 ps, top 17.2 ps | top 16.2 ps | partition 37.8 ps, top 63.1 ps, fails (limit 45.5 ps) |
| clock-pin slew at TT | at most 60 ps | partition 56.8 ps, top 59.5 ps | top 59.7 ps | partition 59.4 ps, top 53.0 ps in the first pass |
| flat timing, 8 contexts, `func` and `shift`, SS and FF | no negative slack | passes; worst port bit +21.5 ps | passes; worst port bit +93.1 ps | third pass: `shift` SS passes; `func` SS -43.1 ps setup at the top; FF -7.1 ps hold on two `u_part_7` inputs |
| static IR drop, VDD and VSS | 1.0% partition, 2.0% top, 3% sum | partition 0.82% and 0.56%, top 1.75% and 1.41%, sum 2.57% and 1.97% | top 1.75% and 1.41%, sum 2.57% and 1.97% | partition 0.805% and 0.734%, top 1.93% and 1.56%, sum 2.73% and 2.29% |
| power, workload at TT | reported | partition 77.3 mW, unit 634.6 mW | unit 634.6 mW | partition 85.3 mW (SRAMs at 3.85 mW) |
| Vt mix | at most 25% SLVT | partition 3.0%, top 5.7% | top 5.8% | partition 2.7%, top 7.0% |
| scan | every chain shifts | 4 partition chains, 36 at the top | 36 at the top | 4 partition chains, 36 at the top |
| ECO goals | added at most 354, moved 0, removed 0, rerouted at most 850 | n/a | 327, 0, 0, 807 | n/a |
| sign-off with `--release` | SIGNOFF PASS | partition 28 checks, top 29 | ECO top 30 checks | partition SIGNOFF PASS with `--record`, 28 checks (not `--release`); top FAIL on `slack` and `clocks` (28 pass) |

## What is closed and what is open

Closed:
- Release 1.0: one clean-clone `make signoff` rebuilt both levels byte for
  byte and gave SIGNOFF PASS at both. Release 1.1: one clean-clone build gave
  SIGNOFF PASS at all three levels, and flat timing, the own checks and the
  hand-off read-backs passed.
- The ECO moves or removes no start cell, and its netlist is proved equal to
  the patched synthesis. Its bench passes, and so do the twelve released
  runs on the patched bench, `registers` included (specification, section
  Release 1.1 bench).
- `make signoff` resumes by step and judges each step by the content of what
  it reads, so neither a checkout laid anew nor a grade-only commit makes a
  release stage stale (run *Release 1.1: Clean Build*).

Open:
- Release 1.1.1 (the `PART_EN` mend) is not released. Its new top layout
  (`evc_inter_1_1_1`), built from a clean clone of 5ef2824 on a partition
  that passes sign-off with `--release`, is routed with no violation and still
  needs its two ECO rounds (which repair hold) and finish, its sign-off with
  `--release`, flat timing in all eight contexts, its own checks, the
  power-on runs on its netlists and its hand-off read-backs. Its ECO layouts failed `goals` on `nets_rerouted`
  because the detailed router moved the wires of 519 to 667 untouched start
  nets beside the new cells, most of them in one crowded spot at the south
  edge, where release 1.1 moved 356 on the released top. Routes that held
  every other wire, typed FIXED or as special wires, changed as many nets
  or left violations (run record, sections Held wires, Special wires and
  Third layout). Those ECOs were built on release 1.0 as rebuilt on the
  machine of 27 to 29 December, not on the released database.
- Release 1.0's rebuild. The partition, routed at 8 threads, repeated its
  record through its finish stage on the machine of the night of 29 to 30
  December (setup +26.8 ps, hold +8.9 ps, 53,562 cells). On the current
  machine, as on the one of 27 to 29 December, it parts from its record in
  detailed route and ends at +27.6 ps and +7.0 ps with 53,552 cells; this
  layout passes sign-off with `--release` and `record`. Why the route
  differs by machine was not traced. The release 1.0 top has not been
  rebuilt on the current machine.
- Release 1.1's thin margins: hold +4.8 ps at FF on the ECO's own `aresetn`
  sample register, 807 nets rerouted against the bound of 850, and clock-pin
  slew 59.7 ps at TT against 60 ps.
- The ECO's detailed route moved the wires of about 350 untouched start nets
  beside the new cells (356 in the release build), within its goal. Its
  record rows come from its third route, whose sign-off failed on one slew
  pin, and its release build was not one uninterrupted `make`.
- The J1 clock-gate mutant survives. The job-bus hold check that catches it
  reaches inside the unit, so it sits in the fill-latency own check and not
  in the sign-off bench (run *Findings Bench*).
- Release 1.0's thin margins: the top's setup (+7.6 ps) and clock-pin slew
  (59.5 ps), and the partition's tile-queue registers at 49.0 ps from the
  mean clock arrival, because the tree put three delay buffers ahead of the
  gate whose enable comes from `tile_ready`. The grade's bar is 45.5 ps.
- The cell counts miss the estimates of 26,000 and 14,000 (run *H_COLS Trial
  Synthesis*), uni-predicted affine units with 4x4 subblocks stay below full
  rate, and the per-sample affine filter is not built. The specification
  lists these and the top bench's surviving mutants.
- The 1100 MHz grade is open (runs *Grade First Pass* to *Grade Third
  Pass*). Its partition is signed off with `--record`, after its ECO round
  moved one clock buffer out of an SRAM channel row that one strap feeds
  (drop 0.805% on VDD, 0.734% on VSS). Its hold in shift mode is +2.2 ps,
  below the 4 to 6 ps that flat timing has cost inside a block elsewhere.
  The top's register tree now takes each cluster on its nearest H-tree
  branch, so that its registers come at 624 ps and the partitions'
  registers at 620 ps after the clock tree at SS, against release 1.0's
  routed 673.5 ps. The top is built on the signed-off partition to its
  final database and fails sign-off on two checks of 30: setup -26.3 ps
  (23 endpoints, the ten worst collector row-4 data registers behind
  `u_part_7/tile_valid`, whose select gates were placed 135 um away beside
  the row-3 registers that they also read) and port registers 63.1 ps from
  the mean at SS (twelve collector registers at the north end). Its drop is
  1.93% and 1.56%, so the levels sum to 2.73% and 2.29%. Flat timing of the
  pair fails `func` at SS on the same setup paths (-43.1 ps) and both modes
  at FF on two inputs of `u_part_7` (-7.1 ps hold). A third ECO round, tried
  outside the flow, reached -2.7 ps. The own checks pass on both layouts. The hand-off views and the release 1.2 build have not run. The build plan's 10.4 hours
  (runs/release_1_2.rst) is short.
- Content stamps were tried on stand-in databases, not in a full build.
  Since 132c260 the grade has added settings to six scripts that release
  steps read (`flow/load.tcl`, `flow/evc_inter_clock_report.tcl`,
  `flow/cts.tcl`, `flow/eco.tcl`, `scripts/flat_timing.tcl`,
  `scripts/flat_port_table.tcl`),
  so a release build folder from before finds those steps stale. With the
  release settings the scripts do what they did (checked by reading), except
  that the top's ECO rounds now keep every buffer (above). The partition
  rebuilt on the current machine follows its record through global route
  and then differs (above).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the patched copy's synthesis and its bench in its
three design files (release 1.1's runs, the released runs, the power-on
runs) under release 1.1.1's configuration, the partition through global
placement with the floorplan check, the early sign-off runs of the
partition, the release 1.0 top and the release 1.1.1 top, and the model,
Vt-mix, fill-latency and IR-sum checks. The grade's lock, design, bench, mutant and
coverage checks of both levels (the top with its three design files), its
partition through global placement, its early runs, its own checks on
RTL and netlists and the equivalence proofs of its changed modules against
release 1.1's (`make equiv-1100`) run beside them in a lane of their own
(`scripts/ci_grade.sh`). The last line counts the steps that passed.

`make signoff` builds every level from a clean checkout to GDS, release
1.1.1's top included, and runs the three sign-off runs, the released runs
and the power-on runs on the patched bench, flat timing of both tops and
the own checks, then does the same for the 1100 MHz grade. It takes hours,
at the thread counts the records were made with (front end 4, partition
back end 8, top back end 12), since the tools repeat a result exactly only
at the same count. These counts are set per stage in the makefiles, so
`THREADS` must not be given on the command line of a build, where it
overrides them. A route or sign-off run of the top takes 15 to 27 GB, and
two of them together do not fit in 47 GB. Release 1.1.1's ECO on release
1.0's top (`make pe-gds`, `make pe-signoff`) stays outside `make signoff`.

    make -j2 -k signoff SIGNOFF_ARGS=--release   # the release build
    make flat-timing flat-timing-test            # flat timing of the top, and its self-test
    make handoff pictures                        # hand-off views, read back, and pictures
    make signoff-1100                            # the 1100 MHz grade alone, with what it needs of release 1.0

## Tools

Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make and the `signoff` command, which is the sign-off.
The ASAP7 kit is read where it lies (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/` | RTL (one module per file) and testbenches, as released |
| `model/`, `tests/cases/` | bit-exact reference model, and the cases it generates |
| `eco/part_enable/`, `grade/1100/` | release 1.1's patches, and the grade's, applied after them |
| `constraints/`, `flow/` | SDC by level and mode, and the flow scripts by stage |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design files |
| `scripts/`, `doc/`, `runs/` | own checks and CI steps, documents, run records |

# Junagadh-MC

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors and reference windows and
returns bi-predicted 10-bit 4:2:0 samples as 4x4 tiles in decode order. It is
built in ASAP7 for a 1.0 GHz core clock as eight copies of one hardened
prediction partition (`evc_part`) around a spine of top logic (`evc_inter`).
From release 1.1 a register, `PART_EN` at 0x024, leaves chosen partitions
out of dispatch, to map out a partition that fails production test or to
run low-resolution streams on fewer partitions. It is added to the released
top as a functional ECO, and the partition is used as released.

<img src="runs/img/evc_inter_fourth_layout.png" width="420" alt="evc_inter, fourth layout">

The assembled top, drawn from its final database (run *Top Level: Fourth
Layout*): the eight partitions, the spine with its pipeline fences, the
keep-out beside row 3, and the pins at the spine's ends.

**Status: release 1.1 is signed off; release 1.0 stays signed off and buildable.**
Release 1.1 adds `PART_EN` as a functional ECO on release 1.0's top: an
RTL patch applied to a copy (`eco/part_enable/`), a gate-level edit of the
released top's final database with local repair, a route of the touched
nets, and a sign-off configuration of its own
(`signoff/evc_inter_part_enable.toml`) with a `[frozen]` table. Every
release 1.1 figure below comes from one clean clone's `make -j2 -k signoff
SIGNOFF_ARGS=--release`, which rebuilt release 1.0's two levels, built the
ECO, ran the three sign-off runs, flat timing of both tops and the own
checks of both tops (run *Release 1.1: Clean Build*). That build ran at
commit b417f12 with the record rows of 7a6512a; release 1.1 is commit 132c260,
which adds that run record and differs from b417f12 only in documents, run
records and `runs/signoff.csv`; it carries no git tag. Later commits on
main change documents only, unless the README says otherwise. In that build the partition, release 1.0's top and the ECO top each gave SIGNOFF PASS with `--release` (28, 29 and 30 checks), flat timing passed for both tops in all eight contexts, the own checks passed on both tops, and `make signoff` ended with exit 0. The hand-off views of the ECO top were built and read back in the same clone.

**Release 1.0.** One `make signoff` from a clean
clone of commit c2643e0 rebuilt both levels to GDS and gave SIGNOFF PASS
with `--release` at both (run *Release 1.0: Clean Build*). Its databases
are byte for byte those of the partition's fifth layout (run *Partition
Fifth Layout*) and the top's fourth layout (run *Top Level: Fourth
Layout*), so the figures below hold for the release. Flat timing of that
pair passes in all eight contexts, in both modes at SS and FF (run *Fourth
Flat Timing*). Release 1.0 is commit 5fa3055, which carries no git tag. It
differs from c2643e0 only in documents, run records and the order in which
`make signoff` starts the own checks.

**RTL.** Frozen at commit 26c3559 and reopened for the reasons in the
records *Second Flat Timing*, *Partition Fourth Layout*, *Top Level: Third
Layout* and *Top Level: Fourth Layout*. The last RTL changes are commits
99c06da (partition, run rows) and c35fc4f (top, the north stages' reset
register and the collector's selects).

## Targets and results

The partition's figures come from run *Partition Fifth Layout* (built with
`make` in the working checkout at 99c06da, sign-off with `--record` at
2339885). The top's come from run *Top Level: Fourth Layout* (layout stages
with `make` at c35fc4f, the ECO rounds and finish at 88c5b69, sign-off with
`--record` at 88c5b69). Flat timing comes from run *Fourth Flat Timing*.
The clean build at c2643e0 reproduced every one of them (run *Release
1.0: Clean Build*), and the release 1.1 build reproduced both levels again
byte for byte (the top's `final.def` and stage reports equal those of the
working checkout) with both sign-off runs' figures equal to the record.
The release 1.1 column comes from that build (run *Release 1.1: Clean
Build*) and the ECO's records (run *Partition Enable ECO*). Records are in `runs/`, with the table in
`runs/index.rst`. Power and IR drop rest on the SRAM's abstract model and
are estimates. Sign-off counts each SRAM at its Liberty power (2.83 mW on
the workload) plus the specification's 3.5 mW, about 6.3 mW in all.

| target | specification | release 1.0 | release 1.1 (ECO top, released partition) | run |
|---|---|---|---|---|
| partition throughput, refined bi 16x16 | at most 420 cycles per job | 399.6 | partition as released | partition bench `workload` |
| unit throughput, refined bi 16x16 | at most 64 cycles per job | 50.5 | 50.5 with `PART_EN` at 0xFF | top bench `workload` |
| 8x8 bi units (no target) | reported | 17.0 cycles per 8x8 job | 17.0 | top bench `units8` |
| seven partitions enabled (no target) | reported | n/a | 58.1 cycles per 16x16 job | ECO bench `part7` |
| fill latency, port to SRAM write in row 4 | at most 5 cycles | 5 | 5 | `scripts/check_fill_latency.sh` |
| partition cells | estimate 26,000, ceiling 52,000 | 42,877 after synthesis | as released | partition sign-off |
| top cells | estimate 14,000, ceiling 28,000 | 18,764 after synthesis | 18,890 after synthesis of the patched copy; 38,932 placed (release 1.0: 38,605) | top sign-off |
| partition outline | at most 23,700 um2 | 23,669 um2 (181.872 x 130.140 um) | as released | partition sign-off |
| top outline | at most 235,500 um2 | 235,304 um2 (425.952 x 552.420 um) | unchanged (`frozen`: outline, ports, pins, pin order and placement kept) | top sign-off |
| setup and hold, partition | 0 at sign-off, SS and FF | setup +26.8 ps at SS, hold +8.9 ps at FF | as released | partition sign-off |
| setup and hold, top | 0 at sign-off, SS and FF | setup +7.6 ps at SS, hold +8.0 ps at FF | setup +13.6 ps at SS, hold +4.8 ps at FF | top sign-off |
| port registers against the mean clock arrival | within 50 ps | partition 49.0 ps, top 17.2 ps at SS | top 16.2 ps at SS | sign-off `clocks` |
| clock-pin slew at TT | at most 60 ps | partition 56.8 ps, top 59.5 ps | top 59.7 ps | sign-off `clocks` |
| flat timing, 8 contexts | no negative slack | none negative in `func` or `shift` at SS and FF; worst port bit +21.5 ps setup and +12.3 ps hold | none negative in `func` or `shift` at SS and FF (setup +13.6 ps, hold +4.8 ps); worst port bit +93.1 ps setup and +12.9 ps hold; every outside share within its budget | *Fourth Flat Timing*; *Release 1.1: Clean Build* |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.82% (VDD) and 0.56% (VSS); top 1.75% and 1.41%; sum 2.57% and 1.97% | top 1.75% (VDD) and 1.41% (VSS); sum with the partition 2.57% and 1.97% | sign-off `ir`, `scripts/check_ir_sum.py` |
| power, workload at TT | reported (SRAMs at 3.5 mW each or more) | partition 77.3 mW; unit 634.6 mW | unit 634.6 mW | sign-off `power` |
| Vt mix | at most 25% SLVT | partition 3.0%, top 5.7% | top 5.8% | `scripts/check_vt_mix.tcl` |
| scan | every chain shifts | 4 partition chains, 36 at the top (with the partitions' 32) | 36 at the top, the top's four now 1,311, 1,310, 1,310 and 1,311 long | `scripts/check_scan_shift.sh` |
| ECO bounds (the ECO's own goals) | cells added at most 354, moved 0, removed 0, nets rerouted at most 850 | n/a | 327 cells added, 0 moved, 0 removed, 807 nets rerouted | sign-off `frozen`, `goals` |
| sign-off, each level | SIGNOFF PASS | partition PASS (28 checks); top PASS (29 checks) | ECO top PASS (30 checks), with the released partition | *Release 1.1: Clean Build* |
| release build | SIGNOFF PASS from one clean-clone `make signoff` | both levels PASS with `--release` (*Release 1.0: Clean Build*) | all three PASS with `--release` in one clean clone, flat timing and own checks of both tops pass | *Release 1.1: Clean Build* |

## What is closed and what is open

Closed:
- Release 1.1's change as a patch: `eco/part_enable/` holds the RTL patch
  and the bench and case patches; `make pe-copy pe-synth` applies them to a
  copy under `build/` and synthesizes it with the released scripts. The
  released top bench passes on the patched copy except its `registers` run,
  which expects 0x024 unmapped; the ECO bench (12 runs) passes, with
  mutants 28 of 30 and 19 of 20 and coverage 99.8% of lines and 99.6% of
  branches (runs *Findings Bench* and *Partition Enable ECO*). The
  interface and the specification describe `PART_EN`; the design review
  takes DR-21 to DR-25.
- The ECO on the routed database: `flow/evc_inter_part_enable_edit.tcl`
  edits the released top's final database by query, no start cell moves or
  is removed, and its netlist is proved equal to the patched synthesis
  (run *Partition Enable ECO*). The third route's sign-off found one pin at
  320.5 ps against the 320 ps slew limit on an edit net, which the fourth
  edit mends with a stronger inverter.
- Findings on release 1.0: `make signoff` runs flat timing of each top and
  its per-bit table and fails when one fails; the SLVERR of a read cut by
  `rst_n` has its bound in the interface specification and the bench
  checks it, which catches the `drop_read` mutant (run *Findings Bench*);
  releases are named by commit; the partition's port-register skew is
  listed below with its cause; and the ECO's buffer behind `tile_valid` of
  `u_part_5` brings its outside share from 636.3 ps to 564.4 ps against
  620 ps (flat timing of the ECO top).
- `make signoff` resumes by step (stamps in `build/passed`), and runs as
  one make, so that each step starts once what it reads stands. The clean
  build found two faults of a clean clone that the working checkout hid
  (an ECO prerequisite without a rule, and the flat table's missing
  folder), both fixed (run *Release 1.1: Clean Build*).
- Release 1.0: one clean-clone `make signoff` at c2643e0 rebuilt both
  levels byte for byte and gave SIGNOFF PASS with `--release` at both (run
  *Release 1.0: Clean Build*); the release 1.1 build did so again.
- Hand-off: `make handoff` builds every view of both levels and reads each
  back (10 read-backs); `make handoff-part-enable` does the same for the ECO
  top with the released partition (in the release build: 10 read-backs pass, manifest in `runs/excerpts/release_1_1_handoff_manifest.txt`).

Open:
- Release 1.1's thin margins: hold +4.8 ps at FF, on the ECO's own
  `aresetn` sample register from the `aresetn` port (release 1.0: +8.0 ps);
  807 nets rerouted against the ECO's bound of 850; clock-pin slew 59.7 ps
  at TT against 60 ps (run *Release 1.1: Clean Build*).
- The release 1.1 build was not one uninterrupted `make`: it ran in two
  sittings, its second started four times (a missing rule, `--record`
  refused in a release run, then a 0.5 ps slew miss and a missing folder
  found by the build itself), and three stamps were renewed with `touch` outside make after
  pulls that changed no file they read. Run *Release 1.1: Clean Build*
  lists each stop and pull.
- The ECO configuration's record rows come from the third route in the
  working checkout, whose own sign-off failed on one slew pin; the release
  run compares the fourth edit with them.
- The ECO's detailed route moves wires of start nets beside the new ones
  (311 in the third route, 297 of them within 10 um of an added cell), so
  not every untouched wire is kept; the goal on rerouted nets bounds it
  (run *Partition Enable ECO*).
- The J1 clock-gate mutant stays a survivor: a job-bus hold check in the
  top bench catches it, but the sign-off command refuses a bench that
  reaches inside the unit (run *Findings Bench*). The fill-latency own check
  keeps that check.
- Thin margins: the top's setup (+7.6 ps at SS in release 1.0) and
  clock-pin slew (59.5 ps at TT against 60 ps; run *Top Level: Fourth
  Layout*). In the partition, the port registers' clock lies up to 49.0 ps
  from the mean arrival at SS against the 50 ps limit (run *Partition Fifth
  Layout*, `u_tileout.entry[0].odd[26]`). These 322 flip-flops of the tile
  queue's entry 0 count as port registers because `tile_ready` reaches their
  load select, and all sit behind one clock gate whose enable, from
  `tile_ready`, was 27.5 ps short when the tree was built. The tree's
  clock-gate step put three delay buffers ahead of that gate, which moved
  the whole gated branch about 49 ps after the mean. In the final layout
  the enable holds +65.2 ps at SS, so the step was larger than the final
  layout needed (traced in run *Partition Enable ECO*).
- The cell counts miss the estimates of 26,000 and 14,000 (run *H_COLS Trial
  Synthesis* gives the reasons); the sign-off size check passes.
- Uni-predicted affine units with 4x4 subblocks are cut into 8x8 jobs and stay
  below full rate (*Junagadh-MC Specification*, section Throughput), and
  the per-sample affine filter is not built (DR-6, *Junagadh-MC
  Specification*, section Known deviations from the standard).
- Mutants that survive the top's bench are listed with their reasons in the
  *Junagadh-MC Specification*, section Verification.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the patched copy's synthesis and the lock, design
and bench checks of release 1.1's configuration, the partition through global placement with the
floorplan check, the early sign-off runs of both levels, the model's own
checks, the Vt-mix check, the fill-latency check and the IR-sum check's
self-test. The last line counts the steps that passed.

The whole build, every level from a clean checkout to GDS, release 1.1's
ECO included, with the three sign-off runs, flat timing of both tops and the
project's own checks on both, at the thread counts that the records were
made with (front end 4, partition back end 8, top back end 12), because
the tools repeat a result exactly only at the same count:

    make signoff

The release build runs the sign-off runs with `--release`. Under `-j2`
each step starts once what it reads stands: the partition's sign-off beside
the top's layout, the ECO's stages beside the top's sign-off, flat timing of
a top once its final database stands, and a top's own checks once its
sign-off run has passed. A detailed route of the top or the ECO takes about
27 GB and a top's sign-off run 15 to 25 GB, so two of them together do not
fit in this machine's 47 GB. Release 1.0's two levels took 5 hours on this
15-core machine (run *Release 1.0: Clean Build*); in the release 1.1 build
the ECO's stages took 30 minutes, its sign-off run 46 and flat timing about
45 minutes a top (run *Release 1.1: Clean Build*). The build stops and
resumes by stage: a second `make signoff` in the same clone redoes only
what changed. Each sign-off run, flat-timing run and set of own checks that
passes leaves a stamp in `build/passed` (a sign-off run's with its
`SIGNOFF_ARGS` in the name), and is skipped while the stamp is newer than
the databases and reports that it reads and every source file; remove
`build/passed` to run them all again.

    make -j2 -k signoff SIGNOFF_ARGS=--release

Flat timing of the assembled top in both modes at SS and FF, and its
self-test on a cut partition SPEF:

    make flat-timing
    make flat-timing-test

The hand-off views of both levels, and of the ECO top under
`build/handoff_part_enable`, each read back by the tool that consumes it,
and the layout pictures from the final databases:

    make handoff
    make pictures

Stages can be run one at a time (`make part-place`, `make part-route`,
`make top-place` and so on); every stage writes a database under `build/`.

## Tools

The project needs these tools on the path: Yosys (with read_slang), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS from `signoff` counts as signed off. The kit is ASAP7 from the
OpenROAD flow scripts' platform folder (`$FLOW_HOME/platforms/asap7`), read
where it lies.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (by `python3 model/gen_cases.py`) |
| `tb/` | testbenches of both levels and of the own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings by stage |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions of both levels for the sign-off command |
| `scripts/` | the project's own checks and the CI steps |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | run records, layout pictures and report excerpts |

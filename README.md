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

**Status: release 1.0 is signed off; release 1.1 is not yet released.**
Release 1.1 adds `PART_EN` as a functional ECO on release 1.0's top: an
RTL patch applied to a copy (`eco/part_enable/`), a gate-level edit of the
released top's final database with local repair, a route of the touched
nets only, and a sign-off configuration of its own
(`signoff/evc_inter_part_enable.toml`) with a `[frozen]` table. The ECO was
built in the working checkout (run *Partition Enable ECO*). Its netlist is
proved equal to the patched synthesis, no start cell moved or was removed,
and bench, gate simulation, coverage, the RTL proof and the own checks pass
on it. That build missed setup by 7.1 ps at SS on one path from a `PART_EN`
flip-flop, whose SDFHx1 took 108 ps to drive its nine loads. The committed
edit uses SDFHx4 there; its route and sign-off had not finished when these
figures were written. The release build of 1.1, one clean clone's
`make signoff` that rebuilds release 1.0's levels, builds the ECO, runs the
three sign-off runs, flat timing of both tops and the own checks, has not
been run to its end: a clone of 5fa3055 built the partition to its views and
the top to global route, and `make` resumes it in the same folder.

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
1.0: Clean Build*). Records are in `runs/`, with the table in
`runs/index.rst`. Power and IR drop rest on the SRAM's abstract model and
are estimates. Sign-off counts each SRAM at its Liberty power (2.83 mW on
the workload) plus the specification's 3.5 mW, about 6.3 mW in all.

| target | specification | measured | run |
|---|---|---|---|
| partition throughput, refined bi 16x16 | at most 420 cycles per job | 399.6 | partition bench `workload`, sign-off of the fifth layout |
| unit throughput, refined bi 16x16 | at most 64 cycles per job | 50.5 | top bench `workload`, sign-off of the fourth layout |
| 8x8 bi units (no target) | reported | 17.0 cycles per 8x8 job | top bench `units8` |
| fill latency, port to SRAM write in row 4 | at most 5 cycles | 5 | `scripts/check_fill_latency.sh` (own checks at 88c5b69) |
| partition cells | estimate 26,000, ceiling 52,000 | 42,877 after synthesis | partition fifth layout |
| top cells | estimate 14,000, ceiling 28,000 | 18,764 after synthesis | top fourth layout |
| partition outline | at most 23,700 um2 | 23,669 um2 (181.872 x 130.140 um) | partition fifth layout |
| top outline | at most 235,500 um2 | 235,304 um2 (425.952 x 552.420 um) | top fourth layout |
| setup and hold, partition | 0 at sign-off, SS and FF | setup +26.8 ps at SS, hold +8.9 ps at FF | partition fifth layout |
| setup and hold, top | 0 at sign-off, SS and FF | setup +7.6 ps at SS, hold +8.0 ps at FF | top fourth layout |
| port registers against the mean clock arrival | within 50 ps | 17.2 ps at SS | top fourth layout |
| clock-pin slew at TT | at most 60 ps | partition 56.8 ps, top 59.5 ps | partition fifth, top fourth layout |
| flat timing, 8 contexts | no negative slack | no negative slack in `func` or `shift` at SS and FF; worst port bit +21.5 ps setup and +12.3 ps hold, hold inside the copies +7.0 ps at the least | *Fourth Flat Timing* |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.82% (VDD) and 0.56% (VSS); top 1.75% and 1.41%; sum 2.57% and 1.97% | partition fifth, top fourth layout |
| power, workload at TT | reported (SRAMs at 3.5 mW each or more) | partition 77.3 mW; unit 634.6 mW | partition fifth, top fourth layout |
| Vt mix | at most 25% SLVT | partition 3.0%, top 5.7% | `scripts/check_vt_mix.tcl` on the final netlists |
| scan | every chain shifts | 4 partition chains, 36 at the top (with the partitions' 32) | `scripts/check_scan_shift.sh` on the final netlists |
| sign-off, each level | SIGNOFF PASS | partition PASS (28 checks); top PASS (29 checks) | partition fifth, top fourth layout |
| release build | SIGNOFF PASS from one clean-clone `make signoff` | both levels PASS with `--release` | *Release 1.0: Clean Build* |

## What is closed and what is open

Closed:
- Findings on release 1.0: `make signoff` now runs flat timing of each top
  and its per-bit table after the sign-off runs, and fails when one fails
  (`make flat-release` in the working checkout reproduced run *Fourth Flat
  Timing* bit for bit); the SLVERR of a read cut by `rst_n` has its bound
  in the interface specification and the bench checks it, which catches the
  `drop_read` mutant (run *Findings Bench*); releases are named by commit;
  the partition's port-register skew is listed below with its cause; and
  the ECO buffers the net behind `tile_valid` of `u_part_5`.
- Release 1.0: one clean-clone `make signoff` at c2643e0 rebuilt both
  levels byte for byte and gave SIGNOFF PASS with `--release` at both, and
  the own checks pass in that clone (run *Release 1.0: Clean Build*).
- Both levels' layouts: the partition's fifth layout and the top's fourth
  layout on its views give SIGNOFF PASS with `--record`, and the
  partition's views were written from its final database one corner a
  session.
- The top's last misses, each at its cause (run *Top Level: Fourth Layout*):
  the north stages' own reset register, the collector's data selects
  without `pred_ready`, the north edge's clock balanced for the route, the
  top repaired against the fifth partition's input loads, the partition's
  pin order fixed by name, and shift-mode hold at the SI pins mended by an
  ECO stage in two rounds.
- The RTL revision: both benches, coverage and mutants pass at both levels
  in the sign-off runs, and each design-review row names its run.
- The own checks on both final netlists: fill latency 5 cycles, four-state
  reset (4 runs), scan shift, Vt mix, the IR sum of both levels (2.57% and
  1.97%), and the floorplan at placement and at the final database.
- Hand-off: `make handoff` built every view of both levels from these
  final databases at 1f583ea and read each back with the tool that consumes
  it (10 read-backs pass). Its manifest script stopped on its own last line
  on the first try, because it changed folder before printing the
  manifest, and now runs that part in a subshell.

Open:
- Release 1.1 is not released. Its last ECO build in the working checkout
  missed setup by 7.1 ps at SS (run *Partition Enable ECO*); the committed
  fix (SDFHx4 for the `PART_EN` flip-flops) was routed but not signed off.
  Flat timing and the hand-off views of the ECO top were not run. The
  release build (one clean clone's `make signoff`) stands at the top's
  global route in its clone and resumes with `make`.
- The J1 clock-gate mutant stays a survivor: a job-bus hold check in the
  top bench catches it, but the sign-off command refuses a bench that
  reaches inside the unit (run *Findings Bench*). The fill-latency own check
  keeps that check.
- The own checks in the clean build first failed on a race between the
  IR sum and the top's sign-off run under `make -j2`, and were run again
  in the same clone with `make own-checks`. `make signoff` now runs them
  after both sign-off runs (run *Release 1.0: Clean Build*).
- Thin margins stand at two places of the top: setup +7.6 ps at SS and
  clock-pin slew 59.5 ps at TT against 60 ps (run *Top Level: Fourth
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
- Flat timing and the hand-off views were made from the working
  checkout's databases, which the clean build reproduced byte for byte, and
  were not rebuilt in the clean clone.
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
27 GB and a top's sign-off run about 15 GB. Release 1.0's two levels took 5 hours on this 15-core
machine (run *Release 1.0: Clean Build*); the ECO adds about an hour and a
half and flat timing of both tops about 70 minutes. The build stops and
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

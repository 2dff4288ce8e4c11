# Junagadh-MC

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors and reference windows and
returns bi-predicted 10-bit 4:2:0 samples as 4x4 tiles in decode order. It is
built in ASAP7 for a 1.0 GHz core clock as eight copies of one hardened
prediction partition (`evc_part`) around a spine of top logic (`evc_inter`).

![Routed partition evc_part](runs/img/evc_part_third.png)

The routed partition (third layout): list 0 window banks along the north
edge, list 1 along the south edge, logic toward the spine (east).

**Status: not signed off.** No level has a SIGNOFF PASS yet. The partition's
third layout, built by `make` from a clean clone, is routed to GDS and has a
whole sign-off run in both modes with 23 checks passing and small misses
(setup -16.1 ps, hold -6.0 ps, 6 slew pins, one clock pin, `rtl`). The top's
second layout, built on that partition with the new power grid and clock
balancing, was in its detailed route when these figures were written. Every
miss is listed in `signoff/pending` with its figure and cause.

**RTL freeze: declared at commit 26c3559**, the last commit that changed
`rtl/`. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Targets and results

The RTL has not changed since commit 26c3559. Bench figures come from the
benches at commit 85bdfa3 and the placement figures from the flow at commit
71fc992. The partition's layout and sign-off figures come from its third
layout, built by `make part-signoff part-views` in a clean clone at commit
c2e032b, with the ECO stage at 7418bbe (run *Partition Third Layout*). The
top's figures are still those of its first layout, flow at commit 64ffa5b on
the partition's first layout (run *Top Level: First Layout*), except the IR
drop of the new grid (commit 3ac6114), which comes from the project's own
solver at global route. Records are in `runs/`, with the table in
`runs/index.rst`. Power and IR drop rest on the SRAM's abstract model (3.5 mW
each) and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| partition throughput, refined bi 16x16 | at most 420 cycles per job | 399.6 | partition bench `workload` |
| unit throughput, refined bi 16x16 | at most 64 cycles per job | 50.5 | top bench `workload` |
| 8x8 bi units (no target) | reported | 17.0 cycles per 8x8 job | top bench `units8` |
| fill latency, port to SRAM write in row 4 | at most 5 cycles | 5 | `scripts/check_fill_latency.sh` (RTL) |
| partition cells | estimate 26,000, ceiling 52,000 | 42,959 after synthesis | `runs/hcols_trial.rst` |
| top cells | estimate 14,000, ceiling 28,000 | 17,521 after synthesis, 29,084 routed with taps and fill | top first layout |
| SLVT share, each level | at most 25% | partition 8.3%, top 9.7% (synthesis); top 6.0% routed | `scripts/check_vt_mix.tcl`, top first layout |
| partition utilization and aspect | 53%, about 1.4:1 | 54.4%, 181.9 x 130.1 um (1.40) | `runs/first_placement.rst` |
| channels between partitions | at most 10 um | 9.83 um | `runs/first_placement.rst` |
| setup and hold, routed partition | 0 at sign-off, SS and FF | setup -16.1 ps at SS (4 endpoints), hold -6.0 ps at FF (3) and -1.6 ps at TT | partition third layout |
| setup and hold, routed top | 0 at sign-off, SS and FF | setup -34.4 ps at SS, hold -92.7 ps at SS and -84.2 ps at FF | top first layout |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.93% (VDD) and 0.59% (VSS) at sign-off; top 7.97% and 7.06% at sign-off on its first grid, 1.73% and 1.40% from the project's solver on the new grid at global route | partition third layout; top first layout; the top's second layout has no sign-off figure yet, so `scripts/check_ir_sum.py` has not run on a real pair |
| power, workload at TT | reported (SRAMs at 3.5 mW each) | partition 76.8 mW (SRAMs 50.7 mW); top's own cells 13.6 mW, unit 624 mW | partition third layout; top first layout |
| sign-off, each level | SIGNOFF PASS | partition FAIL (23 checks pass; slack, electrical, clocks and rtl miss); top FAIL in its first layout (21 pass, 5 fail, drc not reported) | partition third layout; top first layout |

## What is closed and what is open

Closed:
- The RTL of both levels at full size, with `H_COLS` = 2, passes every run
  of both benches against the reference model, with coverage above 99% of
  lines and branches and the mutant bars met at both levels. RTL freeze is
  declared, and CI runs the coverage check of both levels.
- The partition builds from a clean clone with `make` to GDS and views, and
  its whole sign-off run passes DRC, LVS, IR drop, power, equivalence,
  gate-level simulation, mutants, crossings and routing (run *Partition
  Third Layout*, with stage times). Its figures are recorded in
  `runs/signoff.csv`.
- Flat timing of the assembled top, with the per-bit budget table of every
  partition port in all eight contexts (run *First Flat Timing*).
- The floorplan, Vt-mix, fill-latency, reset and scan-shift checks of the
  project pass on the databases and netlists they were run on
  (`doc/own_checks.rst` lists each).

Open (each with its figure in `signoff/pending`):
- Partition, third layout: setup -16.1 ps at SS on four `job_data` inputs,
  hold -6.0 ps at FF on `fill_data[392]`, 6 slew pins (worst 364 ps), one
  clock pin at 65 ps at TT, and `rtl` with 121 registers that differ. The ECO
  stage's repair met all of these on extracted parasitics, but it routes the
  whole block again, which undid it. A variant that keeps the untouched
  nets' wires stopped on pins left without access (DRT-1231). The `rtl`
  miss comes from Yosys's FSM re-encoding of the half-sequencer; synthesis
  runs with `-nofsm` since commit b6daa43, which no layout has used yet.
- Top: its second layout runs from a clean clone at commit b8bfa04 with the
  new grid (M7 to M9 with bumps beside the partitions), balanced register
  tree, port buffers on every scan output and repair margins. At global
  route it read setup -73.7 ps (partition chain tails in func mode, held at
  0 by the constraints since commit ed73d47, after that run started) and
  -44.9 ps from `fill_valid` into the fill queue, hold +9.4 ps. Its first
  layout's misses stand until the second's sign-off run: IR drop 7.97% and
  7.06%, hold -92.7 ps, setup -34.4 ps, port skew 150 ps, 123 slew pins,
  `scan_out` buffers and constraints, and `drc` not reported.
- Flat timing on a consistent pair of layouts, and the "after" budget table,
  wait for the top's second layout. The "before" table shows the job bus into
  rows 3 and 4 short on both sides of the partition boundary (164 bits, up to
  -206.4 ps), `tile_valid` over its outside budget, and output hold minimums
  that need to go below 0 in rows 3 and 4.
- The IR sum of both levels (`scripts/check_ir_sum.py`) has not run on a
  real pair of sign-off reports.
- The cell counts miss the estimates of 26,000 and 14,000 (`runs/hcols_trial.rst`
  gives the reasons); the sign-off size check passes.
- Uni-predicted affine units with 4x4 subblocks are cut into 8x8 jobs and stay
  below full rate (specification, Throughput).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition through global placement with the
floorplan check, the early sign-off runs of both levels, the model's own
checks, the Vt-mix check, the fill-latency check and the IR-sum check's
self-test. The last line counts the steps that passed.

The whole build, every level from a clean checkout to GDS with its sign-off
and the project's own checks:

    make signoff THREADS=8

Flat timing of the assembled top in both modes at SS and FF, and its
self-test on a cut partition SPEF:

    make flat-timing
    make flat-timing-test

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

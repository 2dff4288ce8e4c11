# Junagadh-MC

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors and reference windows and
returns bi-predicted 10-bit 4:2:0 samples as 4x4 tiles in decode order. It is
built in ASAP7 for a 1.0 GHz core clock as eight copies of one hardened
prediction partition (`evc_part`) around a spine of top logic (`evc_inter`).

![Routed partition evc_part](runs/img/evc_part_third.png)

The routed partition (third layout): list 0 window banks along the north
edge, list 1 along the south edge, logic toward the spine (east).

**Status: not signed off.** No level has a SIGNOFF PASS yet. Both levels
were built by `make` from a clean clone to GDS and have a whole sign-off run
in both modes: the partition's third layout (23 checks pass) and the top's
second layout on it (20 pass, DRC, LVS, IR drop and port skew among them).
The misses left are small timing and slew margins, the partition's `rtl`
check, and bookkeeping of the last runs. Each is listed in
`signoff/pending` with its figure and cause.

**RTL freeze: declared at commit 26c3559**, the last commit that changed
`rtl/`. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Targets and results

The RTL has not changed since commit 26c3559. Bench figures come from the
benches at commit 85bdfa3 and the placement figures from the flow at commit
71fc992. The layout and sign-off figures come from one clean clone: the
partition's third layout from commit c2e032b with the ECO stage at 7418bbe
(run *Partition Third Layout*), and the top's second layout on it from
commit b8bfa04 (run *Top Level: Second Layout*). Flat timing is from run
*Second Flat Timing*. Records are in `runs/`, with the table in
`runs/index.rst`. Power and IR drop rest on the SRAM's abstract model
(3.5 mW each) and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| partition throughput, refined bi 16x16 | at most 420 cycles per job | 399.6 | partition bench `workload` |
| unit throughput, refined bi 16x16 | at most 64 cycles per job | 50.5 | top bench `workload` |
| 8x8 bi units (no target) | reported | 17.0 cycles per 8x8 job | top bench `units8` |
| fill latency, port to SRAM write in row 4 | at most 5 cycles | 5 | `scripts/check_fill_latency.sh` (RTL) |
| partition cells | estimate 26,000, ceiling 52,000 | 42,959 after synthesis | `runs/hcols_trial.rst` |
| top cells | estimate 14,000, ceiling 28,000 | 17,577 after synthesis, 31,309 routed (taps and repair, no fill) | top second layout |
| SLVT share, each level | at most 25% | partition 2.7%, top 6.0% (routed) | `scripts/check_vt_mix.tcl` on both final netlists |
| partition utilization and aspect | 53%, about 1.4:1 | 54.4%, 181.9 x 130.1 um (1.40) | `runs/first_placement.rst` |
| channels between partitions | at most 10 um | 9.83 um | `runs/first_placement.rst` |
| setup and hold, routed partition | 0 at sign-off, SS and FF | setup -16.1 ps at SS (4 endpoints), hold -6.0 ps at FF (3) and -1.6 ps at TT | partition third layout |
| setup and hold, routed top | 0 at sign-off, SS and FF | setup -20.5 ps at SS (11 endpoints from `fill_valid`) and -126.0 ps on `scan_out[31:21]` in func, hold -13.2 ps at FF (21 endpoints from `pred_ready`) | top second layout |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.93% (VDD) and 0.59% (VSS), top 1.74% and 1.40%, sums 2.67% and 1.99% | partition third and top second layout; sums by `scripts/check_ir_sum.py` from both sign-off reports |
| power, workload at TT | reported (SRAMs at 3.5 mW each) | partition 76.8 mW (SRAMs 50.7 mW); unit 630.6 mW | partition third and top second layout |
| sign-off, each level | SIGNOFF PASS | partition FAIL (23 checks pass; slack, electrical, clocks and rtl miss); top FAIL (20 pass; slack, electrical and crossings miss, and rows of the first layout) | partition third and top second layout |

## What is closed and what is open

Closed:
- The RTL of both levels at full size, with `H_COLS` = 2, passes every run
  of both benches against the reference model, with coverage above 99% of
  lines and branches and the mutant bars met at both levels. RTL freeze is
  declared, and CI runs the coverage check of both levels.
- Both levels build from a clean clone with `make` to GDS, views and a
  whole sign-off run, with stage times in their records. DRC, LVS, IR drop,
  power, routing, equivalence, gate-level simulation and mutants pass at
  both levels, and the top's port skew, clock slew and `rtl` pass too. The
  partition's figures are recorded in `runs/signoff.csv`.
- The project's own checks pass on both final netlists: scan shift through
  all 4 partition and 36 top chains, the four-state reset simulation, fill
  latency, Vt mix and the IR sum of both levels; the floorplan check passes
  on the placed databases (`doc/own_checks.rst` lists each).
- Flat timing of a consistent pair with the per-bit budget table of every
  partition port in all eight contexts (runs *First Flat Timing* and *Second
  Flat Timing*).

Open (each with its figure in `signoff/pending`):
- Partition: setup -16.1 ps at SS on four `job_data` inputs, hold -6.0 ps at
  FF on `fill_data[392]`, 6 slew pins (worst 364 ps), one clock pin at 65 ps
  at TT, and `rtl` with 121 registers that differ. The ECO stage's repair
  met all of these on extracted parasitics, but it routes the whole block
  again, which undid it. A variant that keeps the untouched nets' wires
  stopped on pins left without access (DRT-1231). The `rtl` miss comes from
  Yosys's FSM re-encoding of the half-sequencer. Synthesis runs with
  `-nofsm` since commit b6daa43, which no layout has used yet.
- Top: setup -20.5 ps from `fill_valid` into the fill queue, hold -13.2 ps
  at FF from `pred_ready`, 2 slew pins at 330 ps, and -126.0 ps on
  `scan_out[31:21]` in func. The last, and the crossings entry that failed,
  are fixed in the constraints and the configuration since commits ed73d47
  and 500f614, after this layout was built. `levels` waits for the
  partition's SIGNOFF PASS, and the top's run was not repeated with
  `--record`.
- Flat timing (run *Second Flat Timing*): the job bus into rows 3 and 4
  misses setup by up to 175.6 ps (149 bits), mostly on the partition's side
  of the boundary, which needs repeaters or a register stage in the top and
  an input transition in the partition's constraints; `rst_n` into
  `u_part_1` and `tile_valid` in `u_part_5` and `u_part_7` are over their
  outside budgets by up to 164 ps. The "after" table waits for that
  rebudget.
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

# Junagadh-MC

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors and reference windows and
returns bi-predicted 10-bit 4:2:0 samples as 4x4 tiles in decode order. It is
built in ASAP7 for a 1.0 GHz core clock as eight copies of one hardened
prediction partition (`evc_part`) around a spine of top logic (`evc_inter`).

![Routed partition evc_part](runs/img/evc_part_final.png)

The routed partition: list 0 window banks along the north edge, list 1 along
the south edge, logic toward the spine (east).

**Status: not signed off.** No level has a SIGNOFF PASS yet. Both levels
are routed to GDS and have had a first whole sign-off run, and every miss of
those runs is listed in `signoff/pending` with its figure and cause. What is
open is listed below.

**RTL freeze: declared at commit 26c3559**, the last commit that changed
`rtl/`. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Targets and results

The RTL has not changed since commit 26c3559. Bench figures come from the
benches at commit 85bdfa3, the placement figures from the flow at commit
71fc992, the partition's layout and sign-off figures from the flow at commit
4de3a5a (run *Partition First Layout*), and the top's from the flow at commit
64ffa5b with the views of that partition layout (run *Top Level: First
Layout*). Records are in `runs/`, with the table in `runs/index.rst`. Power and
IR drop rest on the SRAM's abstract model (3.5 mW each) and are estimates.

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
| setup and hold, routed partition | 0 at sign-off, SS and FF | setup -11.6 ps at SS (2 endpoints), hold -5.5 ps at FF | partition first layout |
| setup and hold, routed top | 0 at sign-off, SS and FF | setup -34.4 ps at SS, hold -92.7 ps at SS and -84.2 ps at FF | top first layout |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.75% (VDD) and 0.83% (VSS), top 7.97% and 7.06%, sums 8.7% and 7.9%: missed | both first layouts; the sums are added from the two logs, since the top's stopped run wrote no report for `scripts/check_ir_sum.py` |
| power, workload at TT | reported (SRAMs at 3.5 mW each) | partition 76.4 mW (SRAMs 50.7 mW); top's own cells 13.6 mW, unit 624 mW | both first layouts |
| sign-off, each level | SIGNOFF PASS | partition FAIL (23 checks pass, 6 fail); top FAIL (21 pass, 5 fail, drc not reported) | both first layouts |

## What is closed and what is open

Closed:
- The RTL of both levels at full size, with `H_COLS` = 2, passes every run
  of both benches against the reference model, with coverage above 99% of
  lines and branches and the mutant bars met at both levels. RTL freeze is
  declared, and CI runs the coverage check of both levels.
- Both levels are placed, routed and streamed to GDS; the partition's DRC and
  LVS pass in its sign-off run, and the top's LVS passes in its run.
- The floorplan, Vt-mix, fill-latency, reset and scan-shift checks of the
  project pass on the databases and netlists they were run on
  (`doc/own_checks.rst` lists each).

Open (each with its figure in `signoff/pending`):
- Partition, first layout: setup -11.6 ps at SS on `job_data` inputs, hold
  -5.5 ps at FF on SRAM addresses, clock slew 77 ps at TT on 12 pins, 42 to
  57 slew misses, `scan_out` without port buffers (the flow adds them since
  commit 6b8872e), and the `rtl` check. The `rtl` miss came from synthesis,
  which merged array words into wide registers so that flop names no longer
  matched the RTL's elements; synthesis maps arrays per element since commit
  44622dd, but no layout from it has been signed off.
- Partition, second layout (flow at commit 6b8872e and later): routed, but its
  flow report still reads setup -29.2 ps at SS on `job_data` and about 40 slew
  misses. A scripted ECO stage on the routed database was being written and
  has not landed, so this layout has no GDS, views or sign-off run.
- Top, first layout: IR drop 7.97% (VDD) and 7.06% (VSS) against 2%, built up
  in the grid over the partitions; hold -92.7 ps and setup -34.4 ps from
  `pred_ready`; port skew 150 ps against 50; 123 slew misses; `scan_out[35:32]`
  without port buffers; `scan_out[31:0]` unconstrained; the run was stopped
  before `drc` reported. The top's back end has not been rerun since.
- Flat timing across the levels (`make flat-timing`, run *First Flat
  Timing*, on the top's first layout with the partition's second layout):
  setup -206.4 ps at SS on `job_data` into the row-4 copies, whose outside
  path is about 200 ps over the 650 ps budget; hold -100.3 ps at SS and
  -84.5 ps at FF in the top; hold inside the copies -1.4 ps at worst. The
  per-bit budget table of the eight contexts is not written; the record
  gives the worst path of each port group.
- `make signoff` from a clean clone ran the partition to its clock tree in
  under 9 minutes and then stopped in global routing (a crash inside
  `repair_timing` during the incremental route, since removed from the flow in
  commit 7e096d1); it has not been run to the end.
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

# Junagadh-MC

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors and reference windows and
returns bi-predicted 10-bit 4:2:0 samples as 4x4 tiles in decode order. It is
built in ASAP7 for a 1.0 GHz core clock as eight copies of one hardened
prediction partition (`evc_part`) around a spine of top logic (`evc_inter`).

![Partition evc_part, fourth layout](runs/img/evc_part_fourth_layout.png)

The partition's fourth layout, drawn from its final database: the eight
window banks on the west, standard cells in grey, and the pins on the spine
(east) edge by group.

**Status: not signed off.** The partition's fourth layout gives SIGNOFF
OPEN: 26 checks pass, setup, hold and slew among them, and two are open in
`signoff/pending` (clock-pin slew at TT on one leaf, and two registers in
the `rtl` check). The top's RTL was revised after the flat timing record
(staged job bus, reset chain, AXI core-in-reset flag, short `fill_valid`
path). That RTL passes both benches, coverage and mutants, and has been
taken through the clock tree, but has no routed layout yet.
The top's last layout is the second one, on the RTL before the revision.

**RTL:** frozen at commit 26c3559 and reopened for the top only at commits
eaddd04 to 74713df, for the reasons in the record *Second Flat Timing*. The
partition's RTL has not changed since the freeze.

## Targets and results

Bench, coverage and mutant figures come from the benches at commit 257c2c4
(both levels' RTL as it stands). The partition's layout and sign-off
figures come from run *Partition Fourth Layout* (flow at commit 087d169,
sign-off with `--record` at f594089), built with `make` in the working
checkout. The top's figures come from run *Top Level: Second Layout*
(clean clone at b8bfa04, RTL before the revision) and flat timing from run
*Second Flat Timing*. Records are in `runs/`, with the table in
`runs/index.rst`. Power and IR drop rest on the SRAM's abstract model
(3.5 mW each) and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| partition throughput, refined bi 16x16 | at most 420 cycles per job | 399.6 | partition bench `workload` |
| unit throughput, refined bi 16x16 | at most 64 cycles per job | 50.5 | top bench `workload` (revised RTL) |
| 8x8 bi units (no target) | reported | 17.0 cycles per 8x8 job | top bench `units8` |
| fill latency, port to SRAM write in row 4 | at most 5 cycles | 5 | `scripts/check_fill_latency.sh` (revised RTL) |
| partition cells | estimate 26,000, ceiling 52,000 | 42,834 after synthesis | partition fourth layout |
| top cells | estimate 14,000, ceiling 28,000 | 18,673 after synthesis (revised RTL) | top synthesis at 74713df |
| partition outline | at most 23,700 um2 | 23,669 um2 (181.872 x 130.140 um) | partition fourth layout |
| setup and hold, routed partition | 0 at sign-off, SS and FF | setup +31.9 ps at SS, hold +7.8 ps at FF | partition fourth layout |
| setup and hold, routed top | 0 at sign-off, SS and FF | setup -20.5 ps, hold -13.2 ps (RTL before the revision) | top second layout |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.63% (VDD) and 0.60% (VSS); top 1.74% and 1.40% | partition fourth, top second layout |
| power, workload at TT | reported (SRAMs at 3.5 mW each) | partition 77.0 mW; unit 630.6 mW | partition fourth, top second layout |
| sign-off, each level | SIGNOFF PASS | partition OPEN (26 pass; clocks and rtl open); top FAIL on its second layout | partition fourth, top second layout |

## What is closed and what is open

Closed:
- The partition's timing, slew, IR drop, DRC, LVS, equivalence, gate-level
  simulation, coverage and mutants at sign-off, with its port budgets
  derived once from the flat timing record (the table is in the
  partition's functional constraints and in `doc/constraints.rst`). The
  data inputs assume the 100 ps edge that the top must hold, and the
  partition's views carry it as a `max_transition`.
- The top's revised RTL passes every run of both benches, including the new
  runs `early_job` (partition) and `reset_access` (top), the per-partition
  job assertions and job counts, and the scan-pin assertions that back the
  top's scan constraints. Each design-review row DR-18 to DR-20 names its
  run.
- Hand-off: `make handoff` builds and reads back every view of both levels,
  and `make pictures` draws both layouts from their final databases
  (checked on the third partition and second top layout).

Open (each with its figure in `signoff/pending`):
- Partition: clock-pin slew 62.7 ps at TT on four pins of one full leaf
  (limit 60), and `rtl`, where Yosys maps the half-sequencer's
  `rows_left[1:0]` to flops with a synchronous set that the check finds
  unmatched. No `--record` run has passed yet.
- Top: no routed layout on the revised RTL (run *Top Level: Staged RTL to
  Global Route*). With the partition's fourth-layout views the clock-tree
  stage legalizes (setup -88.8 ps at SS, hold +4.7 ps at FF); global route
  on those views has not run to the end. On views without the input limit
  global route read setup -58.4 ps from `rst_n` into the port handshakes,
  which still see `rst_n` without a register. The second layout's misses
  (setup from `fill_valid`, hold from `pred_ready`, two slew pins) are not
  yet shown fixed on a layout. `levels` and `record` stay open.
- Flat timing after the rebudget, with the "after" per-bit table, needs the
  top's layout on the revised RTL.
- The project's own checks were last run on the third partition and second
  top layout (all pass); they have not run on the fourth partition layout.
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

The hand-off views of both levels, each read back by the tool that
consumes it, and the layout pictures from the final databases:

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

# Junagadh-MC

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors and reference windows and
returns bi-predicted 10-bit 4:2:0 samples as 4x4 tiles in decode order. It is
built in ASAP7 for a 1.0 GHz core clock as eight copies of one hardened
prediction partition (`evc_part`) around a spine of top logic (`evc_inter`).

<img src="runs/img/evc_inter_third_layout.png" width="420" alt="evc_inter, third layout">

The assembled top, drawn from its final database (run *Top Level: Third
Layout*): the eight partitions, the spine with its pipeline fences, the
keep-out beside row 3, and the pins at the spine's ends.

**Status.** The partition is signed off: its fifth layout gives SIGNOFF PASS
with `--record` (28 checks pass). The top is not signed off. Its third
layout, the first routed top on the staged RTL, misses setup by 17.3 ps at
SS from `reset_top_q` into the clock gates of J1, J2 and S2 at the north
end, and from `pred_ready` into the collector's entry registers (9.1 ps).
Release 1.0 has not been made: no clean-clone `make signoff` has run on
this RTL, and `signoff run --release` needs both levels signed off.

**RTL.** Frozen at commit 26c3559 and reopened for the reasons in the
records *Second Flat Timing*, *Partition Fourth Layout* and *Top Level:
Third Layout*. The last RTL changes are commits 99c06da (partition, run
rows), 9830436 (top, handshake reset) and 222e703 (top, tile counter).

## Targets and results

Figures come from the working checkout at commit 2339885 (RTL and flow as at that commit) unless a row says otherwise. The
partition's layout and sign-off come from run *Partition Fifth Layout*
(built with `make` in the working checkout at 99c06da, sign-off with
`--record` at 2339885). The top's come from run *Top Level: Third Layout*
(layout stages in a worktree at 222e703, ECO and finish at 2339885, sign-off
at 2339885 with the pending list emptied). Flat timing comes from run *Third Flat Timing*. Records are
in `runs/`, with the table in `runs/index.rst`. Power and IR drop rest on
the SRAM's abstract model (3.5 mW each) and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| partition throughput, refined bi 16x16 | at most 420 cycles per job | 399.6 | partition bench `workload`, sign-off of the fifth layout |
| unit throughput, refined bi 16x16 | at most 64 cycles per job | 50.5 | top bench `workload`, sign-off of the third layout |
| 8x8 bi units (no target) | reported | 17.0 cycles per 8x8 job | top bench `units8` |
| fill latency, port to SRAM write in row 4 | at most 5 cycles | 5 | `scripts/check_fill_latency.sh`, at 2339885 |
| partition cells | estimate 26,000, ceiling 52,000 | 42,877 after synthesis | partition fifth layout |
| top cells | estimate 14,000, ceiling 28,000 | 18,697 after synthesis | top third layout |
| partition outline | at most 23,700 um2 | 23,669 um2 (181.872 x 130.140 um) | partition fifth layout |
| setup and hold, partition | 0 at sign-off, SS and FF | setup +26.8 ps at SS, hold +8.9 ps at FF | partition fifth layout |
| setup and hold, top | 0 at sign-off, SS and FF | setup -17.3 ps at SS (8 endpoints), hold passes at sign-off; flow reads hold +0.3 ps at FF | top third layout |
| flat timing, 8 contexts | no negative slack | every partition port bit meets setup (+97.1 ps) and hold (+13.3 ps) in all 8 contexts; the top's own logic misses setup by 17.3 ps at SS and hold by 5.1 ps at FF (func and shift) | *Third Flat Timing* |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition 0.82% (VDD) and 0.56% (VSS); top 1.75% and 1.41%; sum 2.57% and 1.97% | partition fifth, top third layout |
| power, workload at TT | reported (SRAMs at 3.5 mW each) | partition 77.3 mW; unit 634.5 mW | partition fifth, top third layout |
| Vt mix | at most 25% SLVT | partition 3.0%, top 6.1% | `scripts/check_vt_mix.tcl` on the final netlists |
| scan | every chain shifts | 4 partition chains, 36 at the top (with the partitions' 32) | `scripts/check_scan_shift.sh` on the final netlists |
| sign-off, each level | SIGNOFF PASS | partition PASS; top FAIL, 25 checks pass, DRC and levels among them (slack, electrical, clocks and macros fail) | partition fifth, top third layout |

## What is closed and what is open

Closed:
- The partition (run *Partition Fifth Layout*): SIGNOFF PASS with `--record`,
  its views written from that database one corner a session, and the own
  checks on its netlist (Vt mix, scan shift, floorplan at placement and at
  the final database).
- The top's RTL revision (staged job bus, reset chain, AXI core-in-reset
  flag, short `fill_valid` path, handshakes reset from the chain, tile
  counter event near the port): both benches, coverage and mutants pass at
  both levels in the sign-off runs, and each design-review row names its
  run.
- The top's floorplan: fences that overlap nothing, the first reset register
  above the `rst_n` pin, repair buffers kept in their fences; global route
  with no overflow, and the route with no violation.
- The own checks on both final netlists: fill latency 5 cycles, four-state
  reset (4 runs), scan shift, Vt mix, floorplan at placement and final.
- Hand-off: `make handoff` builds and reads back every view of both levels
  (last run on the fourth partition and second top layout, not yet on these
  databases), and `make pictures` drew both layouts committed here.

Open (each with its figure in `signoff/pending`):
- Top (run *Top Level: Third Layout*): setup -17.3 ps at SS from
  `reset_top_q` into the clock-gate enables of J1, J2 and S2 at the north
  end and from `pred_ready` into the collector's entry registers; port skew
  66.7 ps at SS against 50 on two collector registers; 89 partition input
  pins over the 100 ps transition at SS once routed. The top was routed with
  the fourth partition's LEF, and the fifth differs in its obstructions and
  in the places of nine scan pins, so `macros` fails and the top has to be
  placed and routed again on the fifth layout's views.
- Flat timing misses where the top misses (the same paths); the per-bit
  table after the rebudget is in `runs/flat_port_budget_third.csv`.
- Release 1.0: the clean-clone `make signoff` at both levels, `signoff run
  --release` at both levels and the release commit are not done.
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

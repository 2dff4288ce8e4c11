#!/usr/bin/env bash
# Left-out partitions under PART_EN (release 1.1), on the patched RTL (Verilator)
#
#   scripts/check_part_quiet.sh [--rtl DIR]                  patched copy under build/part_enable, or DIR
#   scripts/check_part_quiet.sh --selftest [--fault NAME]    a copy with one fault must fail for its reason
set -uo pipefail
cd "$(dirname "$0")/.."

selftest=0
fault=busy_mask
source_dir=build/part_enable/rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --fault) fault=$2; shift ;;
    --rtl) source_dir=$2; shift ;;
    *) echo "FAIL part_quiet: unknown argument $1"; exit 1 ;;
  esac
  shift
done

fail() {
  echo "FAIL part_quiet: $*"
  exit 1
}

runs=(leave_out rst_n_alone aresetn_alone both_resets quiet_busy quiet_et quiet_free quiet_all)

out=build/checks/part_quiet
[ "$selftest" = 1 ] && out=build/checks/part_quiet_selftest
command -v verilator > /dev/null || fail "verilator is not installed"
[ -d "$source_dir" ] || fail "no RTL folder $source_dir; make pe-copy builds the patched copy"
bench=$(dirname "$source_dir")/tb/evc_inter_part_quiet_tb.sv
[ -f "$bench" ] || fail "no bench $bench; make pe-copy builds the patched copy"
[ -d tests/cases/top/workload ] || fail "no case tests/cases/top/workload"
rm -rf "$out"
mkdir -p "$out"

# Clock-gate cell: latch open while CLK is low
cat > "$out/icg_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELL

# Window SRAM. The kit's simulation model ORs every write into the old word,
# so a buffer that takes its second window would read both. The bench checks
# every tile, so it gets this plain model with the same ports and read timing.
cat > "$out/sram_model.sv" <<'SRAM'
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [63:0] memory [256];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
SRAM

# Faults for the self-test: file, sed expression, run that must fail, text its first error must hold
rtl_dir=$source_dir
if [ "$selftest" = 1 ]; then
  case "$fault" in
    busy_mask)
      file=evc_inter.sv; edit='s/stat_busy_q <= stat_busy & ~part_quiet;/stat_busy_q <= stat_busy;/'
      expect_run=quiet_busy; expect_text='STATUS.idle still 0' ;;
    et_mask)
      file=evc_inter.sv; edit='s/(stat_et & ~part_quiet)/(stat_et)/'
      expect_run=quiet_et; expect_text='ET_COUNT reads' ;;
    free_mask)
      file=evc_inter_dispatch.sv; edit='s/buf_free_q\[p\] && !part_quiet\[p\]} -/buf_free_q[p]} -/'
      expect_run=quiet_free; expect_text='takes a job while job_ready is low' ;;
    dispatch)
      file=evc_inter_dispatch.sv; edit='s/ && part_en\[candidate\] && / \&\& /'
      expect_run=leave_out; expect_text='takes a job while PART_EN leaves it out' ;;
    core_reset)
      file=evc_inter_regs.sv; edit='s/if (!rst_n && !axi_reset_n) begin/if (!rst_n) begin/'
      expect_run=rst_n_alone; expect_text='PART_EN after the reset reads' ;;
    axi_reset)
      file=evc_inter_regs.sv; edit='s/if (!rst_n && !axi_reset_n) begin/if (!axi_reset_n) begin/'
      expect_run=aresetn_alone; expect_text='u_part_0 takes a job while PART_EN leaves it out' ;;
    no_reset)
      file=evc_inter_regs.sv; edit="s/if (!rst_n && !axi_reset_n) begin/if (1'b0) begin/"
      expect_run=both_resets; expect_text='PART_EN after the reset reads' ;;
    *) fail "no fault $fault (busy_mask, et_mask, free_mask, dispatch, core_reset, axi_reset, no_reset)" ;;
  esac
  rtl_dir=$out/broken_rtl
  mkdir -p "$rtl_dir"
  cp "$source_dir"/*.sv "$rtl_dir/"
  sed -i "$edit" "$rtl_dir/$file"
  if cmp -s "$source_dir/$file" "$rtl_dir/$file"; then
    fail "selftest cannot place fault $fault in $file"
  fi
  diff "$source_dir/$file" "$rtl_dir/$file" > "$out/fault.diff"
  echo "fault $fault in $file:"
  sed 's/^/  /' "$out/fault.diff"
fi

if ! timeout 300 verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module evc_inter_part_quiet_tb --Mdir "$out/obj" -o bench \
    "$out/icg_cell.sv" "$out/sram_model.sv" "$rtl_dir"/*.sv \
    "$bench" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "the bench does not build; see $out/build.log"
fi

# One run at a time, each with its own log
failed=0
failed_runs=""
declare -A first_errors
for run in "${runs[@]}"; do
  log=$out/$run.log
  timeout 60 "$out/obj/bench" "+run=$run" "+case=workload" > "$log" 2>&1
  status=$?
  result=$(grep -m1 '^RESULT' "$log")
  first_error=$(grep -m1 '^ERROR' "$log")
  if [ "$status" != 0 ]; then
    line="FAIL $run: the bench ended with status $status${first_error:+, $first_error}; see $log"
  elif [ -z "$result" ]; then
    line="FAIL $run: no verdict; see $log"
  elif [[ "$result" != "RESULT $run errors 0:"* ]]; then
    line="FAIL $run: ${first_error:-$result}"
  else
    line="PASS $run:${result#RESULT $run errors 0:}"
  fi
  echo "$line"
  if [ "${line%% *}" = FAIL ]; then
    failed=$((failed + 1))
    failed_runs="$failed_runs $run"
    first_errors[$run]=$first_error
  fi
done
count=${#runs[@]}
elapsed=$SECONDS

if [ "$selftest" = 1 ]; then
  if [[ " $failed_runs " == *" $expect_run "* ]] && [[ "${first_errors[$expect_run]:-}" == *"$expect_text"* ]]; then
    echo "PASS part_quiet selftest: fault $fault fails $expect_run with \"$expect_text\" ($failed of $count runs fail, ${elapsed} s)"
    exit 0
  fi
  echo "FAIL part_quiet selftest: fault $fault was expected to fail $expect_run with \"$expect_text\"; failed runs:${failed_runs:- none}"
  exit 1
fi

if [ "$failed" = 0 ]; then
  echo "PASS part_quiet: $count runs on $source_dir in ${elapsed} s"
  exit 0
fi
echo "FAIL part_quiet: $failed of $count runs fail on $source_dir:$failed_runs"
exit 1

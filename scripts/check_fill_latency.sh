#!/usr/bin/env bash
# Fill latency, top port to window-bank write in row 4, on the RTL (Verilator)
#
#   scripts/check_fill_latency.sh [--rtl DIR] [CASE]   top case, workload by default, on rtl/ or DIR
#   scripts/check_fill_latency.sh --selftest           a copy of the RTL with one more fill stage must fail
set -uo pipefail
cd "$(dirname "$0")/.."

limit=5
selftest=0
case_name=workload
source_dir=rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --rtl) source_dir=$2; shift ;;
    *) case_name=$1 ;;
  esac
  shift
done

fail() {
  echo "FAIL fill_latency: $*"
  exit 1
}

out=build/checks/fill_latency
[ "$selftest" = 1 ] && out=build/checks/fill_latency_selftest
kit=${FLOW_HOME:-}/platforms/asap7
[ -n "${FLOW_HOME:-}" ] && [ -f "$kit/verilog/fakeram_256x64.v" ] || fail "FLOW_HOME does not hold the ASAP7 SRAM model"
[ -d "tests/cases/top/$case_name" ] || fail "no case tests/cases/top/$case_name"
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

rtl_dir=$source_dir
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
if [ "$selftest" = 1 ]; then
  # One more register in front of every partition's fill writer
  rtl_dir=$out/broken_rtl
  mkdir -p "$rtl_dir"
  cp rtl/*.sv "$rtl_dir/"
  sed -i 's/^module evc_part_fill (/module evc_part_fill_late (/' "$rtl_dir/evc_part_fill.sv"
  grep -q '^module evc_part_fill_late (' "$rtl_dir/evc_part_fill.sv" || fail "selftest cannot rename the fill writer"
  cat >> "$rtl_dir/evc_part_fill.sv" <<'LATE'

module evc_part_fill (
  input  logic clk, rst_n, fill_valid, fill_last,
  input  logic [511:0] fill_data,
  output logic write_valid, write_enable, window_done, window_buffer,
  output logic [7:0] write_address,
  output logic [511:0] write_data
);
  logic late_valid, late_last;
  logic [511:0] late_data;
  always_ff @(posedge clk) begin
    late_valid <= rst_n && fill_valid;
    late_last <= fill_last;
    late_data <= fill_data;
  end
  evc_part_fill_late u_late (.clk, .rst_n, .fill_valid(late_valid), .fill_data(late_data), .fill_last(late_last),
    .write_valid, .write_enable, .write_address, .write_data, .window_done, .window_buffer);
endmodule
LATE
fi

if ! timeout 600 verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module evc_inter_fill_latency_tb --Mdir "$out/obj" -o bench \
    "$out/icg_cell.sv" "$kit/verilog/fakeram_256x64.v" "$rtl_dir"/*.sv \
    tb/evc_inter_fill_latency_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "the bench does not build; see $out/build.log"
fi

timeout 300 "$out/obj/bench" "+case=$case_name" > "$out/run.log" 2>&1
status=$?
grep -E '^(case|latency|u_part|ERROR)' "$out/run.log" | head -40
[ "$status" = 0 ] || fail "the bench ended with status $status; see $out/run.log"

result=$(grep '^FILL_LATENCY' "$out/run.log")
[ -n "$result" ] || fail "the bench printed no result; see $out/run.log"
read -r _ _ worst _ beats _ errors _ <<< "$result"
summary="worst $worst cycles over $beats row-4 beats of case $case_name, limit $limit"
verdict=PASS
if [ "$errors" != 0 ] || [ "$beats" = 0 ] || [ "$worst" -gt "$limit" ]; then
  verdict=FAIL
  summary="$summary, $errors bench errors"
fi

if [ "$selftest" = 1 ]; then
  echo "  broken copy: $verdict fill_latency: $summary"
  if [ "$verdict" = FAIL ]; then
    echo "PASS fill_latency selftest: the RTL with one more fill stage fails"
    exit 0
  fi
  echo "FAIL fill_latency selftest: the RTL with one more fill stage passed"
  exit 1
fi

echo "$verdict fill_latency: $summary"
[ "$verdict" = PASS ]

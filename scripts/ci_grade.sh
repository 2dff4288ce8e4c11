#!/usr/bin/env bash
# Landing checks of the 1100 MHz grade: every step runs, and the closing line counts them.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
place_threads="${PLACE_THREADS:-$threads}"
logs=build/ci_grade
rm -rf "$logs"
mkdir -p "$logs"

# step NAME COMMAND...: one line with its result and wall time, and a
# results row for the closing count
step() {
  local name=$1
  shift
  local start=$SECONDS result=pass
  "$@" > "$logs/$name.log" 2>&1 || result=FAIL
  local seconds=$((SECONDS - start))
  echo "$name $result $seconds" >> "$logs/results"
  printf '=== %-26s %-4s %5d s\n' "$name" "$result" "$seconds"
  if [ "$result" = FAIL ]; then
    tail -15 "$logs/$name.log" | sed "s/^/  $name: /"
  fi
}

start=$SECONDS

# Both lanes read the copy and the content stamps that this writes
step grade_copy make grade-copy

# The top's mutant run takes most of the time, so it runs beside the other steps
mutant_lane() {
  step mutants_top_1100 make ci-1100-mutants-top THREADS="$threads"
}

main_lane() {
  step bench_part_1100 make ci-1100-bench-part
  step bench_top_1100 make ci-1100-bench-top
  step bench_top_1100_released make ci-1100-bench-top-released
  step bench_top_1100_power_on make ci-1100-bench-top-power-on
  step part_gpl_1100 make ci-1100-part-gpl GRADE_PLACE_THREADS="$place_threads"
  step early_part_1100 make ci-1100-early-part
  step top_synth_1100 make gtop-synth
  step early_top_1100 make ci-1100-early-top
  step own_checks_1100_rtl make own-checks-1100-rtl
  step equiv_1100 make equiv-1100
  step coverage_1100 make ci-1100-coverage
  step mutants_part_1100 make ci-1100-mutants-part THREADS="$place_threads"
}

mutant_lane &
mutant_pid=$!
main_lane
wait "$mutant_pid"

passed=$(grep -c ' pass ' "$logs/results")
failed=$(grep -c ' FAIL ' "$logs/results")
failures=$(awk '$2 == "FAIL" { printf " %s", $1 }' "$logs/results")
echo "step times, longest first:"
sort -k3,3nr "$logs/results" | awk '{ printf "  %-26s %-4s %5d s\n", $1, $2, $3 }'
echo "wall time $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "ci_grade: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Landing checks: every step runs, and the closing line counts them.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# The grade's steps run beside the releases' in a lane of their own, on
# about half the machine; its fill-latency check writes where the release's
# does, so the release's runs first
grade_lane() {
  wait "$grade_pid"
  local status=$?
  cat build/ci_grade.log
  return $status
}

step model_checks python3 model/test_model.py
step fill_latency scripts/check_fill_latency.sh
mkdir -p build
THREADS="${GRADE_THREADS:-4}" PLACE_THREADS="${GRADE_PLACE_THREADS:-3}" scripts/ci_grade.sh > build/ci_grade.log 2>&1 &
grade_pid=$!
step bench make ci-signoff THREADS="$threads"
step coverage make ci-coverage
step place_and_early make ci-early THREADS="$threads"
step vt_mix_part tclsh scripts/check_vt_mix.tcl build/evc_part/synth.v
step vt_mix_top tclsh scripts/check_vt_mix.tcl build/evc_inter/synth.v
step release_1_1_1_synth make mend-synth
step release_1_1_1_early make ci-early-1-1-1
step release_1_1_1_bench make mend-bench
step release_1_1_1_released_bench make mend-bench-released
step release_1_1_1_power_on_bench make mend-bench-power-on
step ir_sum_self_test python3 scripts/check_ir_sum.py --selftest
step grade_1100 grade_lane

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

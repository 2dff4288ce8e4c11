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

# The released runs on the patched copy, which have a design file of their own
released_bench() {
  make pe-copy &&
    signoff run signoff/evc_inter_part_enable.toml -D design=designs/evc_inter_part_enable_released.json \
      --only lock,design,bench --out build/signoff/ci_part_enable_released_bench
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
step part_enable_synth make pe-synth
step part_enable_bench make pe-bench
step part_enable_released_bench released_bench
step part_enable_power_on_bench make pe-bench-power-on
step ir_sum_self_test python3 scripts/check_ir_sum.py --selftest
step grade_1100 grade_lane

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

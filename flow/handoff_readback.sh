#!/bin/sh
# Run one read-back as: flow/handoff_readback.sh LOG COMMAND...
# It passes only if the command succeeds, prints "readback: pass", and
# prints no warning or error after "readback: start" (the views under test
# are read from there on).
log=$1
shift
"$@" > "$log" 2>&1
status=$?
grep '^readback: ' "$log"

if [ $status -ne 0 ] || ! grep -q '^readback: pass' "$log"; then
  echo "read-back failed (exit $status), see $log"
  tail -5 "$log"
  exit 1
fi

warnings=$(sed -n '/^readback: start/,$p' "$log" | grep -E '^(Warning|Error|\[WARNING|\[ERROR)')
if [ -n "$warnings" ]; then
  echo "read-back warned, see $log"
  echo "$warnings" | head -5
  exit 1
fi

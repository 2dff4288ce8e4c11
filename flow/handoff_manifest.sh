#!/bin/sh
# Manifest of the hand-off folder: what it holds, which commit wrote it and
# which build made the databases.
# Run as: flow/handoff_manifest.sh HANDOFF_DIR BUILD_DIR "RUN RECORD"
set -e
handoff=$1
build=$2
run=$3

describe() {
  commit=$(git -C "$1" rev-parse --short=7 HEAD 2>/dev/null) || { echo "not in a git checkout"; return; }
  if [ -n "$(git -C "$1" status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    echo "$commit, with local changes"
  else
    echo "$commit"
  fi
}

{
  echo "Junagadh-MC hand-off views"
  echo
  echo "written      $(date -u '+%Y-%m-%d %H:%M UTC') from commit $(describe .)"
  echo "databases    $(cd "$build" && pwd), checkout at commit $(describe "$build")"
  for level in evc_part evc_inter; do
    echo "             $level/final.odb of $(date -u -r "$build/$level/final.odb" '+%Y-%m-%d %H:%M UTC')"
  done
  echo "run record   ${run:-not named}"
  echo "read-back    $(ls "$handoff/checks" | grep -c '\.pass$') checks passed: $(ls "$handoff/checks" | sed -n 's/\.pass$//p' | tr '\n' ' ')"
  echo
  echo "bytes        sha256                                                            file"
  # a subshell, so that the cat below still reads from the caller's folder
  (
    cd "$handoff"
    find gds lef lib verilog spef sdc scan -type f | sort | while read -r file; do
      printf '%-12s %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -c1-64)" "$file"
    done
  )
} > "$handoff/MANIFEST"
cat "$handoff/MANIFEST"

#!/bin/bash
# Wall time of each logged stage of a level: from the log's creation to its last write.
# Usage: scripts/stage_times.sh build/evc_part
set -euo pipefail

logs="${1:?usage: stage_times.sh BUILD_LEVEL_DIR}/logs"
[ -d "$logs" ] || { echo "no folder $logs" >&2; exit 1; }

stat -c '%W %Y %n' "$logs"/*.log | sort -n | while read -r born last name; do
  if [ "$born" = 0 ] || [ "$born" = "-" ]; then
    echo "no creation time for $name" >&2
    exit 1
  fi
  span=$((last - born))
  printf '%-28s %s  %3d:%02d\n' "$(basename "$name" .log)" "$(date -u -d "@$born" +%H:%M:%S)" $((span / 60)) $((span % 60))
done

#!/bin/bash
# Timing views of dmap against the block
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/check_views.sh DATABASE SPEF" >&2
  exit 2
fi
for file in "$1" "$2"; do
  if [ ! -r "$file" ]; then
    echo "views: cannot read $file" >&2
    exit 2
  fi
done
database=$(realpath "$1")
spef=$(realpath "$2")
views=$(realpath -m "${CHECK_VIEWS:-build/views}")
work=$(realpath -m "${CHECK_WORK:-build/checks/views}")
corners=${CHECK_CORNERS:-slow typical fast}
mkdir -p "$work"

# Run one side in an ORFS session, which sets the platform's library lists.
session() {
  local side=$1 corner=$2
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$work/orfs" NUM_CORES=1 DMAP_ROOT="$PWD" \
    DMAP_RESULTS="$work/results" DMAP_REPORTS="$work/reports" \
    CHECK_SIDE="$side" CHECK_CORNER="$corner" CHECK_WORK="$work" CHECK_VIEWS="$views" \
    CHECK_DB="$database" CHECK_SPEF="$spef" \
    run RUN_SCRIPT="$PWD/scripts/check_views.tcl" LOG_DIR="$work/logs" RUN_LOG_NAME_STEM="${side}_$corner" \
    > "$work/${side}_$corner.log" 2>&1
}

# time the block, then the view, one corner at a time
failed=0
for corner in $corners; do
  echo "== views: $corner corner, timing the block"
  if ! session block "$corner"; then
    echo "FAIL views $corner: the block could not be timed, see $work/block_$corner.log"
    failed=1
    continue
  fi
  echo "== views: $corner corner, timing the view"
  session model "$corner"
  grep -E '^(PASS|FAIL) views|^views: [0-9]+ arcs|^Error' "$work/model_$corner.log"
  if ! grep -q "^PASS views .* late" "$work/model_$corner.log" || ! grep -q "^PASS views .* early" "$work/model_$corner.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL views: see $work"
  exit 1
fi
echo "PASS views: every arc of every view within 3% or 10 ps of the block"

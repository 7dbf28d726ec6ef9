#!/bin/bash
# The marker route's retry on DRT-1231 (the 5_6_marker_route rule of the Makefile), with the stage replaced by a stub
# that writes a router log and exits as the router would. Four cases: the same pin twice (stops on the second try), a
# new pin on each try (stops when the tries run out), a stop without DRT-1231 (stops at once), and one stop followed by
# a route (passes, with the pin listed). The rule runs in a scratch folder; the build folder is not touched.
set -uo pipefail
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
results=$scratch/results
logs=$scratch/logs
mkdir -p "$results" "$logs"
touch "$results/5_6_seam_markers.rpt" "$results/5_5_eco_region.odb"
target=$results/5_6_marker_route.odb
failures=0

# run the rule with STAGE replaced by the stub script $1 (a file, so that make expands nothing in it); further
# arguments go to make
run_rule() {
  local stub=$1
  shift
  rm -f "$target"
  echo 0 > "$scratch/count"
  make --no-print-directory RESULTS="$results" LOGS="$logs" HASH="$scratch/hash" \
    -o "$results/5_5_eco_region.odb" -o "$results/5_6_seam_markers.rpt" \
    STAGE="sh $stub" "$@" "$target" > "$scratch/out" 2>&1
}

expect() {
  local name=$1 want_rc=$2 got_rc=$3 want_line=$4 want_pins=$5
  local pins
  pins=$(cat "$results/5_6_marker_pins.txt" 2>/dev/null | tr '\n' ' ')
  if [ "$got_rc" != "$want_rc" ] || ! grep -qF "$want_line" "$scratch/out" || [ "$pins" != "$want_pins" ]; then
    echo "FAIL $name: exit $got_rc (want $want_rc), pins '$pins' (want '$want_pins'), output:"
    sed 's/^/   /' "$scratch/out"
    failures=$((failures + 1))
  else
    echo "pass $name"
  fi
}

# each stub counts its runs in $scratch/count ($n, from 0) and writes its log where the router's goes
stub() {
  local file=$scratch/$1.sh
  {
    echo "n=\$(cat $scratch/count); echo \$((n + 1)) > $scratch/count"
    echo "log=$logs/5_6_marker_route.log"
    cat
  } > "$file"
  echo "$file"
}

run_rule "$(stub same_pin <<'STUB'
echo '[ERROR DRT-1231] Pin u_regs/address\[5\]$_DFFE_PP_/SE does not have access point' > $log; exit 1
STUB
)"
expect same_pin_twice 2 $? 'try 2 stopped with DRT-1231 again on a pin whose net was unwired' 'u_regs/address\[5\]$_DFFE_PP_/SE '

run_rule "$(stub new_pin <<'STUB'
echo "[ERROR DRT-1231] Pin u_x$n/A does not have access point" > $log; exit 1
STUB
)" MARKER_ROUTE_TRIES=3
expect tries_run_out 2 $? 'DRT-1231 on each of 3 tries' 'u_x0/A u_x1/A u_x2/A '

run_rule "$(stub other <<'STUB'
echo '[ERROR DRT-0000] another stop' > $log; exit 1
STUB
)"
expect other_stop 2 $? 'try 1 stopped without DRT-1231' ''

run_rule "$(stub second <<'STUB'
[ $n -ge 1 ] && exit 0
echo '[ERROR DRT-1231] Pin PIN/det_i[3] does not have access point' > $log; exit 1
STUB
)"
expect routed_on_second_try 0 $? 'routed on try 2, 1 nets unwired after DRT-1231' 'PIN/det_i[3] '

[ "$failures" = 0 ] && echo "marker route retry: 4 of 4 cases pass" || { echo "marker route retry: $failures of 4 cases fail"; exit 1; }

#!/bin/bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.rc

# run one step, log it and keep its verdict
step() {
  local name=$1
  shift
  echo "== $name started"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "== $name pass in $((SECONDS - start)) s"
    echo 0 > "$logs/$name.rc"
  else
    echo "== $name FAIL in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" | sed 's/^/   /'
    echo 1 > "$logs/$name.rc"
  fi
}

# start the function checks of dmap beside the flow
step signoff_function signoff run signoff/dmap.toml --only lock,design,bench,mutants,coverage -j 4 &
function_job=$!

# start the flow of dmap through global placement, with its own stops
placed=build/flow/dmap/results/3_1_place_gp.odb
(
  step flow_global_place make global-place NUM_CORES="$cores"
  if [ "$(cat "$logs/flow_global_place.rc")" = 0 ]; then
    step check_floorplan make check-floorplan CHECK_PLACED="$placed" CHECK_LEGALIZED=0
    step early_dmap signoff run signoff/dmap.toml --early "$placed" -j 2
  fi
) &
flow_job=$!

# model and its vectors
step model_tests python3 -m unittest discover model/tests
step bank_enumeration python3 model/enumerate_banks.py

# unit tests and the four-state simulation
step unit_front make -C tests/unit/front all
step unit_readout make -C tests/unit/readout
step xcheck tests/xcheck/run_xcheck.sh --elaborated

# router access to stacked macros
step macro_access tests/macro_access/run.sh

# path ends of the DEF that the GDS is streamed from
step stream_def python3 -m unittest tests/stream_def/test_stream_def.py

# the marker route's retry on DRT-1231, with a stub for the router
step marker_route_retry tests/marker_route/run.sh

# signoff's routing markers as a router report, for the marker round
step signoff_markers python3 -m unittest tests/signoff_markers/test_signoff_markers.py

# stack: netlist, constraints and bench
step stack_synth make stack-synth
step early_stack signoff run signoff/dmap_stack.toml --early build/stack/results/1_synth.v -j 2

wait "$function_job" "$flow_job"

# every step must have passed
expected="signoff_function flow_global_place check_floorplan early_dmap model_tests bank_enumeration unit_front unit_readout xcheck macro_access stream_def marker_route_retry signoff_markers stack_synth early_stack"
failed=()
for name in $expected; do
  if [ "$(cat "$logs/$name.rc" 2>/dev/null)" != 0 ]; then
    failed+=("$name")
  fi
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"

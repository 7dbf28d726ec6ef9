#!/bin/bash
# Flat timing of dmap_stack against its Liberty views
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/stack_flat_timing.sh BLOCK_NETLIST BLOCK_SPEF" >&2
  exit 2
fi
for file in "$1" "$2"; do
  if [ ! -r "$file" ]; then
    echo "flat: cannot read $file" >&2
    exit 2
  fi
done
block_netlist=$(realpath "$1")
spef=$(realpath "$2")
stack_netlist=$(realpath -m "${FLAT_STACK_NETLIST:-build/stack/results/6_final.v}")
views=$(realpath -m "${FLAT_VIEWS:-build/views}")
work=$(realpath -m "${FLAT_WORK:-build/checks/flat}")
mkdir -p "$work"
rm -f "$work"/flat_*.txt "$work"/views_*.txt

# library lists of the flow, one corner at a time
libraries() {
  make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" "print-$1" | sed "s/^$1: //"
}
slow_cells=$(libraries SLOW_LIB_FILES)
fast_cells=$(libraries FAST_LIB_FILES)
slow_driver=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
fast_driver=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz

# The views carry the blocks, and the kit's buffer library gives the constraints' port drivers.
failed=0
for corner in slow fast; do
  suffix=$([ $corner = slow ] && echo ss || echo ff)
  cells=$([ $corner = slow ] && echo "$slow_cells" || echo "$fast_cells")
  driver=$([ $corner = slow ] && echo "$slow_driver" || echo "$fast_driver")
  for method in flat views; do
    libs=$([ $method = flat ] && echo "$cells" || echo "$driver $views/dmap_$suffix.lib")
    echo "== flat: $method netlist at the $corner corner"
    if ! env DMAP_ROOT="$PWD" FLAT_CORNER=$corner FLAT_METHOD=$method FLAT_WORK="$work" FLAT_LIBS="$libs" \
        FLAT_BLOCK_NETLIST="$block_netlist" FLAT_STACK_NETLIST="$stack_netlist" FLAT_SPEF="$spef" \
        sta -no_splash -exit scripts/stack_flat_timing.tcl > "$work/${method}_$corner.log" 2>&1; then
      echo "FAIL flat: the $method run at the $corner corner stopped, see $work/${method}_$corner.log"
      failed=1
      continue
    fi
    grep "^flat: $method" "$work/${method}_$corner.log"
  done
done

# compare the worst slacks, flat against the views
printf "%-7s %-6s %-9s %12s %12s %10s\n" corner check group flat_ps views_ps diff_ps | tee "$work/compare.txt"
for corner in slow fast; do
  if [ ! -r "$work/flat_$corner.txt" ] || [ ! -r "$work/views_$corner.txt" ]; then
    failed=1
    continue
  fi
  while read -r check group flat; do
    views_slack=$(awk -v c="$check" -v g="$group" '$1 == c && $2 == g { print $3 }' "$work/views_$corner.txt")
    if [ -n "$flat" ] && [ -n "$views_slack" ]; then
      diff=$(echo "$flat - ($views_slack)" | bc -l)
      printf "%-7s %-6s %-9s %12.1f %12.1f %+10.1f\n" $corner $check $group "$flat" "$views_slack" "$diff"
    else
      printf "%-7s %-6s %-9s %12s %12s\n" $corner $check $group "${flat:--}" "${views_slack:--}"
    fi
    if [ -n "$flat" ] && [ "$(echo "$flat < 0" | bc -l)" = 1 ]; then
      failed=1
    fi
  done < "$work/flat_$corner.txt" >> "$work/compare.txt"
done
tail -n +2 "$work/compare.txt"

if [ $failed -ne 0 ]; then
  echo "FAIL flat: negative slack in the flat stack, or a run that stopped; see $work"
  exit 1
fi
echo "PASS flat: the flat stack meets setup and hold at both corners"

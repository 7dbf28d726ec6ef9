#!/bin/bash
# Scan shift simulation of a stitched netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-${SCAN_NETLIST:-}}
chains=${2:-${SCAN_CHAINS:-}}
simulator=${SCAN_SIMULATOR:-verilator}
if [ -z "$netlist" ] || [ -z "$chains" ]; then
  echo "usage: $0 NETLIST CHAIN_REPORT, or SCAN_NETLIST and SCAN_CHAINS in the environment"
  echo "SCAN_SIMULATOR selects verilator (default) or icarus"
  exit 2
fi
out=build/scan/$(basename "$netlist" .v)_$simulator
mkdir -p "$out"
start=$SECONDS

# build cell models from the slow Liberty views
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
  done
  libraries+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
echo "scan: cell models from ${#libraries[@]} Liberty files"
reads=""
for library in "${libraries[@]}"; do
  reads+="read_liberty -ignore_miss_func -overwrite $library; "
done
yosys -q -l "$out/models.log" -p "$reads write_verilog -noattr $out/cells.v"

# Yosys skips the clock gates, whose Liberty view is a state table, so each size gets the hand-written model.
used=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | tr -d ' ' | sort -u)
: > "$out/extra.v"
for master in $(grep '^ICG' <<< "$used" || true); do
  sed "s/ICGx1_ASAP7_75t_L/$master/" tb/models/asap7_icg.v >> "$out/extra.v"
done

# give physical-only cells empty modules
for master in $(grep -E '^(TAPCELL|FILLER|DECAP)' <<< "$used" || true); do
  printf 'module %s;\nendmodule\n' "$master" >> "$out/extra.v"
done

# read chain lengths and clocks from the stitching report
plusargs=()
while read -r chain clock length _; do
  case "$chain" in "#"*|"") continue ;; esac
  plusargs+=("+length$chain=$length" "+fab$chain=$([ "$clock" = clk_fab ] && echo 1 || echo 0)")
  echo "scan: chain $chain on $clock, $length flops"
done < "$chains"
if [ ${#plusargs[@]} -ne 16 ]; then
  echo "SCAN FAIL: $chains does not list eight chains"
  exit 1
fi

# compile the netlist with its models and the testbench
sources=("$netlist" "$out/cells.v" "$out/extra.v" tb/models/fakeram7_256x256.sv tests/scan/dmap_scan_tb.sv)
echo "scan: compiling $netlist with $simulator"
compile_start=$SECONDS
case "$simulator" in
  verilator)
    # Leave out the DFG pass and most C++ optimization, which took two thirds of a nine-minute build and gain nothing in a run of a few thousand cycles.
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --top-module dmap_scan_tb \
      -fno-dfg -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -j "$(nproc)" \
      --Mdir "$out/obj" -o scan_shift "${sources[@]}" > "$out/compile.log" 2>&1 \
      || { tail -20 "$out/compile.log"; echo "SCAN FAIL: compilation, see $out/compile.log"; exit 1; }
    run=("$out/obj/scan_shift" "${plusargs[@]}")
    ;;
  icarus)
    iverilog -g2012 -o "$out/scan_shift.vvp" -s dmap_scan_tb "${sources[@]}" > "$out/compile.log" 2>&1 \
      || { tail -20 "$out/compile.log"; echo "SCAN FAIL: compilation, see $out/compile.log"; exit 1; }
    run=(vvp -n "$out/scan_shift.vvp" "${plusargs[@]}")
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac
echo "scan: compiled in $((SECONDS - compile_start)) s"

# shift and judge every chain
echo "scan: simulating"
simulation_start=$SECONDS
if ! "${run[@]}" | tee "$out/shift.log"; then
  echo "SCAN FAIL: the simulator stopped with an error"
  exit 1
fi
echo "scan: simulated in $((SECONDS - simulation_start)) s, $((SECONDS - start)) s in all"
if ! grep -q '^SCAN PASS$' "$out/shift.log"; then
  grep -q '^SCAN FAIL' "$out/shift.log" || echo "SCAN FAIL: the simulation gave no verdict"
  exit 1
fi

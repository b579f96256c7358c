#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-top}
results=$root/build/orfs/results/asap7

fail() {
  echo "CAPTURE FAIL: $*" >&2
  exit 1
}

case "$level" in
  top | tile) ;;
  *) fail "unknown level $level, use top or tile" ;;
esac

# INPUTS
# As for the shift simulation. CAPTURE_CLOCKS lists the runs, each a mask
# of the scan clocks that it tests in turn (0011 is clk_scan0, then
# clk_scan1), and the runs go in parallel. CAPTURE_TOGETHER=q pulses
# clk_scan<q> with every capture clock, which must fail.
corner=${CAPTURE_CORNER:-fast}
tile_database=${CAPTURE_TILE_DATABASE:-$results/pfp_tile/base/3_place.odb}
top_database=${CAPTURE_TOP_DATABASE:-$results/pfp_top/base/3_place.odb}
tile_netlist=${CAPTURE_TILE_NETLIST:-}
top_netlist=${CAPTURE_TOP_NETLIST:-}
tile_spef=${CAPTURE_TILE_SPEF:-}
top_spef=${CAPTURE_TOP_SPEF:-}
tile_chains=${CAPTURE_TILE_CHAINS:-$root/scan/pfp_tile_chains.txt}
top_chains=${CAPTURE_TOP_CHAINS:-$root/scan/pfp_top_chains.txt}
tile_library=${CAPTURE_TILE_LIBRARY:-$root/build/pfp_top/tile/pfp_tile_$corner.lib}
seed=${CAPTURE_SEED:-1}
together=${CAPTURE_TOGETHER:-}
work=${CAPTURE_WORK:-$root/build/capture}/$level

if [ "$level" = top ]; then
  runs=${CAPTURE_CLOCKS:-0011 1100}
else
  runs=0001
fi

[ "$(wc -w <<< "$runs")" -ge 1 ] && [ "$(wc -w <<< "$runs")" -le 2 ] || fail "give one or two clock masks, not '$runs'"

for mask in $runs; do
  [[ "$mask" =~ ^[01]{4}$ && "$mask" != 0000 ]] || fail "clock mask $mask is not four bits with a bit set"
done

[ -z "$together" ] || [[ "$together" =~ ^[0-3]$ ]] || fail "CAPTURE_TOGETHER=$together is not a scan clock number"

for tool in iverilog vvp openroad; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the kit flops unknown, because it does not drive the
# delayed nets of their timing checks.
banner=$(iverilog -V 2> /dev/null | head -n 1 || true)
version=$(echo "$banner" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found: $banner"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

srams=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib")
inputs=("$tile_database" "$tile_chains")
if [ "$level" = top ]; then
  inputs+=("$top_database" "$top_chains" "$tile_library" "${srams[@]}")
fi
for file in "${inputs[@]}" $tile_netlist $top_netlist $tile_spef $top_spef; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
rm -f "$work"/*.log
started=$SECONDS

step() {
  echo "$1 done after $((SECONDS - started)) s"
}

# CELL MODELS
# As in the shift simulation: the kit's RVT models under each flavor's
# names, at 1 ps precision, with each primitive kept once.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$work/asap7_cells.v
models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
[ ${#models[@]} -eq 5 ] || fail "expected 5 RVT cell models in $kit, found ${#models[@]}"

for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' "${models[@]}"
done | awk '
  /^primitive/ { skip = ($2 in seen); seen[$2] = 1 }
  !skip { print }
  /^endprimitive/ { skip = 0 }
' > "$cells"

# SRAM MODELS
# The project's models change their read data at the clock edge. In capture
# the flops behind the tableau and snapshot macros would then take the new
# word, so the copies here give the read data the clock-to-output delay of
# the macro's Liberty view.
access_time() {
  awk '
    /timing_type *: *rising_edge/ { edge = 1 }
    edge && /cell_rise/ { rise = 1 }
    rise && /values/ { getline; gsub(/[^0-9.,]/, ""); split($0, value, ","); print value[1]; exit }
  ' "$1"
}

macro_models=()
if [ "$level" = top ]; then
  for name in fakeram_256x128:rd_out fakeregfile_64x64:rdata_out; do
    macro=${name%%:*}
    port=${name##*:}
    delay=$(access_time "$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib")
    [[ "$delay" =~ ^[0-9]*\.[0-9]+$ ]] || fail "no clock-to-output delay of $macro in its Liberty view"
    { echo '`timescale 1ns / 1ps'; sed "s/\b$port <= /$port <= #$delay /" "$root/sim/$macro.v"; } > "$work/$macro.v"
    grep -q "$port <= #$delay " "$work/$macro.v" || fail "the model of $macro has no $port assignment to delay"
    macro_models+=("$work/$macro.v")
    echo "Macro $macro: read data after $delay ns"
  done
fi

# DELAYS AND NETLISTS
# The shift simulation's views: one corner, the clock tree propagated from
# the SPEF or ideal without one.
if [ -n "$tile_spef$top_spef" ]; then
  clocks=${CAPTURE_CLOCK_MODEL:-propagated}
else
  clocks=${CAPTURE_CLOCK_MODEL:-ideal}
fi

views() {
  local name=$1 database=$2 netlist=$3 spef=$4 clock_ports=$5 libraries=$6
  SHIFT_CORNER=$corner SHIFT_DATABASE=$database SHIFT_SOURCE_NETLIST=$netlist \
    SHIFT_NETLIST=$work/$name.v SHIFT_SPEF=$spef SHIFT_SDF=$work/$name.sdf \
    SHIFT_CLOCKS=$clocks SHIFT_CLOCK_PORTS=$clock_ports SHIFT_MACRO_LIBS=$libraries \
    openroad -exit -no_init -no_splash -threads 2 -log "$work/views_$name.log" \
    "$root/tests/shift/views.tcl" > /dev/null 2>&1 || fail "writing the $name views, see $work/views_$name.log"
  [ -s "$work/$name.sdf" ] && [ -s "$work/$name.v" ] || fail "no SDF or netlist for $name"
  grep '^Shift views' "$work/views_$name.log"
}

views pfp_tile "$tile_database" "$tile_netlist" "$tile_spef" clk ""
sources=("$work/pfp_tile.v")
netlists=("$work/pfp_tile.v")
descriptions=("$tile_chains")
defines=(-DSHIFT_PORT_DELAY=4.0)

if [ "$level" = top ]; then
  views pfp_top "$top_database" "$top_netlist" "$top_spef" "clk_scan0 clk_scan1 clk_scan2 clk_scan3" "${srams[*]} $tile_library"
  sources+=("$work/pfp_top.v" "${macro_models[@]}")
  netlists+=("$work/pfp_top.v")
  descriptions+=("$top_chains")
  defines=(-DSHIFT_TOP -DSHIFT_PORT_DELAY=2.0)
fi

step "Cell models, netlists and SDF"

# BENCH
awk -v sizes="$work/chain_sizes.vh" -v tasks="$work/chain_tasks.vh" \
  -f "$root/tests/shift/chains.awk" "${descriptions[@]}" || fail "reading the chain descriptions"

rm -f "$work"/capture_tasks.vh.*
awk -v sizes="$work/capture_sizes.vh" -v tasks="$work/capture_tasks.vh" \
  -f "$root/tests/capture/cells.awk" "${descriptions[@]}" "${netlists[@]}" || fail "listing the flops, clock gates and macros"

for part in describe inputs states clocks gate_names gate_samples macros; do
  [ -s "$work/capture_tasks.vh.$part" ] || fail "no $part task written"
  cat "$work/capture_tasks.vh.$part"
done > "$work/capture_tasks.vh"

iverilog -g2012 -gspecify -ginterconnect -Tmin -I "$work" "${defines[@]}" -s capture_bench \
  -o "$work/capture.vvp" "$root/tests/capture/capture_bench.v" "${sources[@]}" "$cells" \
  > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log" >&2
  fail "compile error, see $work/compile.log"
}

step "Compile"

# SIMULATION
annotations=(+tile_sdf="$work/pfp_tile.sdf")
if [ "$level" = top ]; then
  annotations+=(+top_sdf="$work/pfp_top.sdf")
fi

simulations=()
run=0
for mask in $runs; do
  vvp -n "$work/capture.vvp" "${annotations[@]}" +seed=$((seed + run)) +clocks=$mask \
    ${together:++together=$together} > "$work/sim_$mask.log" 2>&1 &
  simulations+=($!)
  run=$((run + 1))
done

for simulation in "${simulations[@]}"; do
  wait "$simulation" || true
done

step "Simulation"
failed=0

for mask in $runs; do
  log=$work/sim_$mask.log
  grep -E '^(Capture on|CAPTURE (PASS|FAIL))' "$log" | sed "s/^/$mask: /" || true

  # Every SDF entry must have found its path.
  if grep -q -i -E 'SDF ERROR|^ERROR|Error:' "$log"; then
    grep -i -E -m 5 'SDF ERROR|^ERROR|Error:' "$log" >&2
    echo "CAPTURE FAIL: SDF annotation errors, see $log" >&2
    failed=1
  elif grep -q '^CAPTURE FAIL' "$log"; then
    failed=1
  elif ! grep -q '^CAPTURE PASS' "$log"; then
    echo "CAPTURE FAIL: the simulation of $mask gave no verdict, see $log" >&2
    failed=1
  fi
done

exit $failed

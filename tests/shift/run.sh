#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-top}
results=$root/build/orfs/results/asap7

fail() {
  echo "SHIFT FAIL: $*" >&2
  exit 1
}

case "$level" in
  top | tile) ;;
  *) fail "unknown level $level, use top or tile" ;;
esac

# INPUTS
# The placed databases by default. For the routed design, point the
# databases at 6_final.odb and give the SPEF, and optionally the flow's
# 6_final.v as the netlist.
corner=${SHIFT_CORNER:-fast}
tile_database=${SHIFT_TILE_DATABASE:-$results/pfp_tile/base/3_place.odb}
top_database=${SHIFT_TOP_DATABASE:-$results/pfp_top/base/3_place.odb}
tile_netlist=${SHIFT_TILE_NETLIST:-}
top_netlist=${SHIFT_TOP_NETLIST:-}
tile_spef=${SHIFT_TILE_SPEF:-}
top_spef=${SHIFT_TOP_SPEF:-}
tile_chains=${SHIFT_TILE_CHAINS:-$root/scan/pfp_tile_chains.txt}
top_chains=${SHIFT_TOP_CHAINS:-$root/scan/pfp_top_chains.txt}
tile_library=${SHIFT_TILE_LIBRARY:-$root/build/pfp_top/tile/pfp_tile_$corner.lib}
seed=${SHIFT_SEED:-1}
work=${SHIFT_WORK:-$root/build/shift}/$level

for tool in iverilog vvp openroad; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the kit flops unknown, because it does not drive the
# delayed nets of their timing checks.
banner=$(iverilog -V 2> /dev/null | head -n 1 || true)
version=$(echo "$banner" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found: $banner"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

inputs=("$tile_database" "$tile_chains")
if [ "$level" = top ]; then
  inputs+=("$top_database" "$top_chains" "$tile_library")
fi
for file in "${inputs[@]}" $tile_netlist $top_netlist $tile_spef $top_spef; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
rm -f "$work"/*.log "$work"/shift.vcd
started=$SECONDS

step() {
  echo "$1 done after $((SECONDS - started)) s"
}

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT copies differ in their
# names alone, since the delays come from the SDF. The kit's precision of
# 10 ps would round those delays, so the copies use 1 ps. Each file repeats
# the kit's primitives, which are kept once.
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

# DELAYS AND NETLISTS
# One corner, with the SRAMs and the tile seen through their Liberty views
# at the top. Without a SPEF the clock tree is taken as not yet built, and
# the clocks are ideal.
if [ -n "$tile_spef$top_spef" ]; then
  clocks=${SHIFT_CLOCKS:-propagated}
else
  clocks=${SHIFT_CLOCKS:-ideal}
fi

views() {
  local name=$1 database=$2 netlist=$3 spef=$4 clock_ports=$5 libraries=$6
  SHIFT_CORNER=$corner SHIFT_DATABASE=$database SHIFT_SOURCE_NETLIST=$netlist \
    SHIFT_NETLIST=$work/$name.v SHIFT_SPEF=$spef SHIFT_SDF=$work/$name.sdf \
    SHIFT_CLOCKS=$clocks SHIFT_CLOCK_PORTS=$clock_ports SHIFT_MACRO_LIBS=$libraries \
    openroad -exit -no_init -no_splash -threads 4 -log "$work/views_$name.log" \
    "$root/tests/shift/views.tcl" > /dev/null 2>&1 || fail "writing the $name views, see $work/views_$name.log"
  [ -s "$work/$name.sdf" ] && [ -s "$work/$name.v" ] || fail "no SDF or netlist for $name"
  grep '^Shift views' "$work/views_$name.log"
}

views pfp_tile "$tile_database" "$tile_netlist" "$tile_spef" clk ""
sources=("$work/pfp_tile.v")
descriptions=("$tile_chains")
defines=(-DSHIFT_PORT_DELAY=4.0)

if [ "$level" = top ]; then
  srams="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
  views pfp_top "$top_database" "$top_netlist" "$top_spef" "clk_scan0 clk_scan1 clk_scan2 clk_scan3" "$srams $tile_library"
  sources+=("$work/pfp_top.v" "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_64x64.v")
  descriptions+=("$top_chains")
  defines=(-DSHIFT_TOP -DSHIFT_PORT_DELAY=2.0)
fi

step "Cell models, netlists and SDF"

# BENCH
awk -v sizes="$work/chain_sizes.vh" -v tasks="$work/chain_tasks.vh" \
  -f "$root/tests/shift/chains.awk" "${descriptions[@]}" || fail "reading the chain descriptions"

# The SDF holds one corner's min and max delays, and the bench takes the
# min ones, the fast side of that corner.
iverilog -g2012 -gspecify -ginterconnect -Tmin -I "$work" "${defines[@]}" -s shift_bench \
  -o "$work/shift.vvp" "$root/tests/shift/shift_bench.v" "${sources[@]}" "$cells" \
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

vvp -n "$work/shift.vvp" "${annotations[@]}" +vcd="$work/shift.vcd" +seed="$seed" \
  > "$work/sim.log" 2>&1 || true

step "Simulation"
grep -E '^SHIFT (PASS|FAIL)' "$work/sim.log" || true

# Every SDF entry must have found its path.
if grep -q -i -E 'SDF ERROR|^ERROR|Error:' "$work/sim.log"; then
  grep -i -E -m 5 'SDF ERROR|^ERROR|Error:' "$work/sim.log" >&2
  fail "SDF annotation errors, see $work/sim.log"
fi

if grep -q '^SHIFT FAIL' "$work/sim.log"; then
  exit 1
fi
grep -q '^SHIFT PASS' "$work/sim.log" || fail "the simulation gave no verdict, see $work/sim.log"
[ -s "$work/shift.vcd" ] || fail "no shift activity written"
echo "Shift activity: $work/shift.vcd (scope shift_bench.dut)"

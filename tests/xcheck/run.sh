#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "XCHECK FAIL: iverilog or vvp not found" >&2
  exit 1
fi

# Icarus 12 leaves the kit flops unknown, because it does not drive the
# delayed nets of their timing checks, so an older simulator is refused.
banner=$(iverilog -V 2> /dev/null || true)
banner=${banner%%$'\n'*}
version=$(echo "$banner" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "XCHECK FAIL: Icarus Verilog 13 or later is needed, found: $banner" >&2
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "XCHECK FAIL: FLOW_HOME is not set" >&2
  exit 1
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=("$root"/rtl/*.v "$root"/sim/*.v)
for file in "$cells" "$root/rtl/pfp_top.v" "$root/rtl/pfp_params.vh" \
            "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_64x64.v" \
            "$root/tests/xcheck/pfp_top_xcheck.v"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: missing $file" >&2
    exit 1
  fi
done

# An argument of core, rd or reg leaves that reset pin high from the start,
# which must make the check fail.
defines=()
case "${1:-}" in
  "") ;;
  core) defines+=(-DXCHECK_SKIP_CORE_RESET) ;;
  rd) defines+=(-DXCHECK_SKIP_RD_RESET) ;;
  reg) defines+=(-DXCHECK_SKIP_REG_RESET) ;;
  *)
    echo "XCHECK FAIL: unknown argument $1" >&2
    exit 1
    ;;
esac

mkdir -p "$work"

# The kit's sequential models carry specify paths that Icarus does not
# support; it reports them and simulates the cells without delays.
iverilog -g2012 -I "$root/rtl" -s pfp_top_xcheck "${defines[@]}" -o "$work/xcheck.vvp" \
  "${sources[@]}" "$cells" "$root/tests/xcheck/pfp_top_xcheck.v" 2> "$work/compile.log" || {
  cat "$work/compile.log" >&2
  echo "XCHECK FAIL: compile error" >&2
  exit 1
}

vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"

if grep -q "XCHECK FAIL" "$work/sim.log"; then
  exit 1
fi
if ! grep -q "^XCHECK PASS$" "$work/sim.log"; then
  echo "XCHECK FAIL: the simulation did not report a result" >&2
  exit 1
fi

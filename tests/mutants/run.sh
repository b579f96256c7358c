#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants}
proofs=${PROOFS:-"reg_port_read_data pulse_merge_tag_valid tile_twirl_gate_clock sequencer_groups_idle"}
failed=0

if ! command -v sby > /dev/null || ! command -v patch > /dev/null; then
  echo "MUTANT PROOFS FAIL: sby or patch not found"
  exit 1
fi

for proof in $proofs; do
  stage=$work/$proof
  rm -rf "$stage"
  mkdir -p "$stage/tree"

  # sources and the mutated module
  cp "$root"/rtl/*.v "$root"/rtl/*.vh "$root/tests/mutants/cells.v" \
     "$root/tests/mutants/$proof.sv" "$root/tests/mutants/$proof.sby" "$stage/"
  cp -r "$root/rtl" "$stage/tree/rtl"
  target=$(sed -n 's/^+++ b\/\([^[:space:]]*\).*/\1/p' "$root/tests/mutants/$proof.patch")
  if [ -z "$target" ] \
     || ! (cd "$stage/tree" && patch -p1 --forward --quiet < "$root/tests/mutants/$proof.patch") \
     || cmp -s "$stage/tree/$target" "$root/$target"; then
    echo "MUTANT PROOF FAIL $proof: the patch does not apply"
    failed=1
    continue
  fi
  module=$(basename "$target" .v)
  sed "s/^module $module\\b/module ${module}_mutant/" "$stage/tree/$target" > "$stage/mutant.v"
  if ! grep -q "^module ${module}_mutant\\b" "$stage/mutant.v"; then
    echo "MUTANT PROOF FAIL $proof: no module $module in $target"
    failed=1
    continue
  fi

  # proof
  (cd "$stage" && sby -f "$proof.sby" > sby.log 2>&1)
  result=$?
  if [ $result -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$stage/sby.log"; then
    echo "MUTANT PROOF PASS $proof"
  else
    echo "MUTANT PROOF FAIL $proof: $(tail -n 1 "$stage/sby.log"), see $stage/sby.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"

#!/usr/bin/env bash
# Sequential equivalence of one RTL module against its copy at the RTL freeze (commit 40121d2), from a reset
# cycle over every reachable state (SymbiYosys, abc pdr), for a change that relies on a property of the
# reachable states, which the inductive check of equiv_change.sh cannot use. The comparison module is
# tb/formal/MODULE_equiv.sv. Usage: scripts/equiv_reach.sh MODULE [CHANGED_FILE [SUBMODULE_FILE...]]
# FROZEN_MEND, if set, is a sed expression applied to the frozen copy for a defect mended since the freeze,
# so that the proof covers the rest; it must change the copy.
# It fails on a counterexample, an undecided proof, a missing file and a tool error.
set -euo pipefail
cd "$(dirname "$0")/.."
module=$1
changed=${2:-rtl/$module.sv}
shift $(( $# < 2 ? $# : 2 ))
submodules=("$@")
out=build/equiv/${module}_reach
rm -rf "$out"
mkdir -p "$out"
git show "40121d2:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_frozen/" > "$out/frozen.sv"
grep -q "^module ${module}_frozen" "$out/frozen.sv"
if [ -n "${FROZEN_MEND:-}" ]; then
  cp "$out/frozen.sv" "$out/frozen_unmended.sv"
  sed -i "$FROZEN_MEND" "$out/frozen.sv"
  if cmp -s "$out/frozen.sv" "$out/frozen_unmended.sv"; then
    echo "equiv-reach: FROZEN_MEND changed nothing in the frozen copy"
    exit 1
  fi
fi
cp rtl/uop_pkg.sv "tb/formal/${module}_equiv.sv" "$out/"
cp "$changed" "$out/changed.sv"
extra=""
for file in "${submodules[@]}"; do
  cp "$file" "$out/"
  extra="$extra $(basename "$file")"
done
cat > "$out/equiv.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang uop_pkg.sv frozen.sv${extra} changed.sv ${module}_equiv.sv --top ${module}_equiv
prep -top ${module}_equiv

[files]
uop_pkg.sv
frozen.sv
changed.sv
${module}_equiv.sv
$(printf "%s\n" ${extra})
SBY
cd "$out"
timeout 1200 sby -f equiv.sby > sby.log 2>&1 || true
if ! grep -q "DONE (PASS" sby.log; then
  tail -5 sby.log
  echo "equiv-reach: $module differs from its frozen copy, or the proof did not finish"
  exit 1
fi
echo "equiv-reach: $module equals its frozen copy in every state reachable from reset"

#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/four_state}
netlists=${FOUR_STATE_NETLISTS:-}
fault=${FOUR_STATE_FAULT:-0}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
limit=60

fail() {
  echo "FAIL $*"
  exit 1
}

mkdir -p "$out"
rm -rf "$out/model.v" "$out/asap7_slvt.v" "$out/netlist_probes.svh" "$out/four_state.vvp" "$out"/*.log "$out/fault"

for tool in iverilog vvp yosys timeout python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

memories="sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv"
for file in tb/four_state_tb.sv scripts/four_state_probes.py sim/ICGx1_ASAP7_75t_R.sv $memories; do
  [ -f "$file" ] || fail "$file missing"
done

if [ -z "$netlists" ]; then
  # rtl, or a copy of it with one reset removed
  source_dir=.
  if [ "$fault" = 1 ]; then
    source_dir=$out/fault
    mkdir -p "$source_dir"
    cp -r rtl "$source_dir/"
    patch -s -p1 -d "$source_dir" < tests/cases/four_state_no_reset.patch || fail "tests/cases/four_state_no_reset.patch does not apply"
  fi
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$source_dir")

  # Icarus cannot parse the RTL's packed arrays of structs and indexed part
  # selects, so yosys elaborates it, hierarchy kept, into a word-level model.
  # Its muxes merge both inputs on an unknown select, as gates do, where an
  # if statement in the RTL would take the else branch.
  libs=$platform/lib/NLDM
  for file in $libs/fakeram7_64x256.lib $libs/fakeregfile_64x64.lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; do
    [ -f "$file" ] || fail "$file missing"
  done
  TMPDIR=/tmp timeout $limit yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $libs/fakeram7_64x256.lib $libs/fakeregfile_64x64.lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_slang --keep-hierarchy --top uop_cache $files
    simplemap t:\$bwmux
    write_verilog -noattr $out/model.v" > /dev/null 2>&1 || fail "elaboration, see $out/elaborate.log"
  design="$out/model.v sim/ICGx1_ASAP7_75t_R.sv"
  defines=""
else
  [ "$fault" = 1 ] && fail "the fault copy is RTL only"
  limit=300
  for file in $netlists; do
    [ -f "$file" ] || fail "netlist $file missing"
  done

  # the platform's cell models, with an SLVT copy made by renaming the RVT
  # modules, since the platform ships RVT models only
  cells=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v 2> /dev/null || true)
  [ "$(echo "$cells" | wc -w)" -eq 5 ] || fail "ASAP7 cell models missing in $platform/verilog/stdcell"
  # shellcheck disable=SC2086
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $cells |
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > "$out/asap7_slvt.v"
  design="$netlists $cells $out/asap7_slvt.v $platform/verilog/stdcell/empty.v"

  # the flattened test access port and bist flops, judged by instance name
  # shellcheck disable=SC2086
  python3 scripts/four_state_probes.py "$out/netlist_probes.svh" $netlists > "$out/probes.log" 2>&1 ||
    fail "$(tail -1 "$out/probes.log")"
  defines="-DFOUR_STATE_NETLIST -I$out"
fi

# shellcheck disable=SC2086
timeout $limit iverilog -g2012 $defines -o "$out/four_state.vvp" tb/four_state_tb.sv $design $memories \
  > "$out/compile.log" 2>&1 || fail "compile, see $out/compile.log"

# one run with every clock running, one with tck stopped
status=0
for case_name in running stopped; do
  log=$out/$case_name.log
  rc=0
  timeout $limit vvp -n "$out/four_state.vvp" +case=$case_name > "$log" 2>&1 || rc=$?
  verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$log" | tail -1 || true)
  if [ $rc -eq 124 ]; then
    result="FAIL time-out after $limit s"
  elif [ -z "$verdict" ]; then
    result="FAIL no verdict, exit code $rc, see $log"
  elif [ $rc -ne 0 ]; then
    result="FAIL exit code $rc, see $log"
  elif [ "$verdict" = "FOUR_STATE PASS $case_name" ]; then
    result=PASS
  else
    result="FAIL ${verdict#FOUR_STATE FAIL $case_name: }"
  fi
  printf '%-8s %s\n' "$case_name" "$result"
  [ "$result" = PASS ] || status=1
done

exit $status

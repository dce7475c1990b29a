#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_OUT=${POWER_OUT:-build/power}
export POWER_SDC=${POWER_SDC:-constraints/uop_cache_func.sdc}
export POWER_REPORT=${POWER_REPORT:-$POWER_OUT/power_ratios.rpt}
export POWER_RUNS="workload one_window idle"
threads=${POWER_THREADS:-4}
stage=${POWER_STAGE:-all}
start_time=$(date +%s)

fail() {
  echo "power ratios: $*" >&2
  exit 1
}

[ "$stage" = all ] || [ "$stage" = sta ] || fail "POWER_STAGE is all or sta, not $stage"
command -v verilator > /dev/null || fail "no verilator"
command -v sta > /dev/null || fail "no sta"
[ -s "$POWER_SDC" ] || fail "cannot read POWER_SDC ($POWER_SDC)"
mkdir -p "$POWER_OUT"

# A full run copies its netlists and parasitics, so that the analysis reads
# exactly what was simulated while the flow rewrites the originals, and an
# analysis alone (POWER_STAGE=sta) reads the copies of the last full run. A
# SPEF given as "none" leaves that level with pin capacitance alone.
declare -A defaults=(
  [POWER_TOP_NETLIST]=build/cache/6_final.v [POWER_TOP_SPEF]=build/cache/6_final.spef
  [POWER_BANK_NETLIST]=build/bank/6_final.v [POWER_BANK_SPEF]=build/bank/6_final.spef)
declare -A copies=(
  [POWER_TOP_NETLIST]=top.v [POWER_TOP_SPEF]=top.spef
  [POWER_BANK_NETLIST]=bank.v [POWER_BANK_SPEF]=bank.spef)
inputs=$POWER_OUT/inputs
export POWER_SOURCES=$inputs/sources
if [ "$stage" = all ]; then
  rm -rf "$inputs"
  mkdir -p "$inputs"
  for name in POWER_TOP_NETLIST POWER_TOP_SPEF POWER_BANK_NETLIST POWER_BANK_SPEF; do
    path=${!name:-${defaults[$name]}}
    if [ "$path" = none ] && [[ $name == *SPEF ]]; then
      echo "$name none" >> "$POWER_SOURCES"
      continue
    fi
    [ -s "$path" ] || fail "cannot read $name ($path)"
    cp "$path" "$inputs/${copies[$name]}"
    echo "$name $path $(md5sum < "$inputs/${copies[$name]}" | cut -c1-8)" >> "$POWER_SOURCES"

    # The flattened top names its cells and nets with the hierarchy divider,
    # which the SAIF reader takes in no name, so the copies write "$" instead.
    python3 scripts/power_ratios.py rename "$inputs/${copies[$name]}" || fail "cannot rename in $path"
  done
fi
[ -s "$POWER_SOURCES" ] || fail "no inputs in $inputs from a full run"
for name in POWER_TOP_NETLIST POWER_TOP_SPEF POWER_BANK_NETLIST POWER_BANK_SPEF; do
  if [ "$(awk -v name="$name" '$1 == name {print $2}' "$POWER_SOURCES")" = none ]; then
    export "$name=none"
  else
    export "$name=$inputs/${copies[$name]}"
  fi
done

# OpenSTA gives activity only to pins that it reaches through combinational
# arcs, so the macros' outputs, behind their clock arcs, would get none, nor
# would the logic that only they feed. The analysis therefore reads the
# macros' views without the arcs into their outputs, which makes those pins
# starting points that take their traced activity.
export POWER_MACRO_LIBERTY=$POWER_OUT/liberty
mkdir -p "$POWER_MACRO_LIBERTY"
for macro in fakeram7_64x256 fakeregfile_64x64; do
  python3 scripts/power_ratios.py liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib" \
    "$POWER_MACRO_LIBERTY/$macro.lib" || fail "cannot write the view of $macro"
done

# bench arguments of one run and the clock period, from the design's own file
bench_args() {
  python3 -c 'import json, sys
design = json.load(open("design.json"))
found = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[1]]
if len(found) != 1:
    sys.exit("power ratios: design.json has no single run +test=" + sys.argv[1])
print(found[0], "+period_ns=%g" % design["clocks"][0]["period_ns"])' "$1"
}

passed() {
  [ "$(grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -1)" = "BENCH PASS" ]
}

simulate() {
  local cells=$POWER_OUT/cells
  local platform=$FLOW_HOME/platforms/asap7/verilog/stdcell
  rm -rf "$cells"
  mkdir -p "$cells"

  # The platform has Verilog for RVT cells alone, so the LVT and SLVT models
  # are the same models under their own names. Flops and the clock gate come
  # from models with nonblocking assignments, since Verilator lets one edge
  # run through a chain of the platform's table-based flops.
  local file base vt
  for file in "$platform"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_*.v "$platform"/dff.v "$platform"/empty.v \
    scripts/power_ratios_cells.v sim/ICGx1_ASAP7_75t_R.sv; do
    base=$(basename "${file%.sv}" .v)
    cp "$file" "$cells/$base.v"
    for vt in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$cells/${base}_$vt.v"
    done
  done

  # one build for the three runs, kept while its inputs are unchanged
  local files=("$cells"/*.v sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv
    "$POWER_BANK_NETLIST" "$POWER_TOP_NETLIST" rtl/uop_pkg.sv tb/uop_model.sv tb/uop_cache_tb.sv
    scripts/power_ratios.vlt scripts/power_ratios_accesses.sv scripts/power_ratios_trace.cpp)
  local binary=$POWER_OUT/obj/uop_cache_power
  local signature
  signature=$( (verilator --version; echo "${files[@]}"; cat "${files[@]}") | md5sum)
  if [ ! -x "$binary" ] || [ "$(cat "$POWER_OUT/obj/signature" 2> /dev/null)" != "$signature" ]; then
    echo "power ratios: building the gate-level testbench"
    rm -rf "$POWER_OUT/obj"
    verilator --cc --exe --build --timing --trace-saif --trace-underscore -j "$threads" \
      --top-module uop_cache_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --Mdir "$POWER_OUT/obj" -o uop_cache_power "${files[@]}" > "$POWER_OUT/build.log" 2>&1 || {
      tail -20 "$POWER_OUT/build.log"
      fail "the gate-level build failed, see $POWER_OUT/build.log"
    }
    echo "$signature" > "$POWER_OUT/obj/signature"
  fi

  # Each run goes twice, first for its window and then with the trace over
  # it. The seed is pinned, so that both passes are the same simulation.
  local run log start stop
  local seed="+verilator+seed+1 +verilator+rand+reset+2"
  for run in $POWER_RUNS; do
    rm -rf "${POWER_OUT:?}/$run"
    mkdir -p "$POWER_OUT/$run"
    # shellcheck disable=SC2046,SC2086
    "$binary" $(bench_args "$run") $seed > "$POWER_OUT/$run/window.log" 2>&1 &
  done
  wait
  for run in $POWER_RUNS; do
    log=$POWER_OUT/$run/window.log
    passed "$log" || fail "$run did not print BENCH PASS, see $log"
    python3 scripts/power_ratios.py window "$run" "$log" > "$POWER_OUT/$run/window" || fail "no window in $log"
  done

  for run in $POWER_RUNS; do
    read -r start stop < "$POWER_OUT/$run/window"
    # shellcheck disable=SC2046,SC2086
    "$binary" $(bench_args "$run") $seed \
      +power_saif="$POWER_OUT/$run/raw.saif" +power_from_ns="$start" +power_to_ns="$stop" \
      > "$POWER_OUT/$run/activity.log" 2>&1 &
  done
  wait
  for run in $POWER_RUNS; do
    log=$POWER_OUT/$run/activity.log
    passed "$log" || fail "$run did not print BENCH PASS with the trace, see $log"
    grep -q '^POWER SAIF from' "$log" || fail "$run wrote no complete trace, see $log"
    python3 scripts/power_ratios.py trace "$POWER_OUT/$run/raw.saif" "$POWER_OUT/$run/raw.saif.start" \
      "$POWER_OUT/$run/activity.saif" || fail "cannot correct the trace of $run"
    rm -f "$POWER_OUT/$run/raw.saif" "$POWER_OUT/$run/raw.saif.start"
  done
}

if [ "$stage" = all ]; then
  simulate
fi

rm -f "$POWER_REPORT"
status=0
sta -no_init -exit scripts/power_ratios.tcl > "$POWER_OUT/sta.log" 2>&1 || status=$?
cat "$POWER_REPORT" 2> /dev/null || tail -20 "$POWER_OUT/sta.log"
echo "power ratios: $(($(date +%s) - start_time)) s, log $POWER_OUT/sta.log"
exit $status

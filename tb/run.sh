#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
design=${BENCH_DESIGN:-design.json}
export design
mkdir -p "$out"

files=$(python3 -c 'import json, os; d = json.load(open(os.environ["design"])); print(" ".join(d["files"] + ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram7_64x256.sv", "sim/fakeregfile_64x64.sv"] + d["bench"]["files"]))')

# shellcheck disable=SC2086
verilator --binary --timing -j 4 --top-module uop_cache_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD ${BENCH_DEFINES:-} \
  --Mdir "$out/obj" -o uop_cache_tb $files > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

status=0
python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["design"]))["bench"]["plusargs"]))' |
while read -r plusargs; do
  if [ $# -gt 0 ]; then
    wanted=0
    for word in "$@"; do
      case "$plusargs" in *"$word"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[^A-Za-z0-9_=,.]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/uop_cache_tb" $plusargs +period_ns=1.111 > "$log" 2>&1 || true
  stop=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%-55s %-11s %6.1f s\n' "$name" "${verdict:-NO VERDICT}" "$(echo "$stop - $start" | bc)"
  grep -E '^FIGURE' "$log" || true
done

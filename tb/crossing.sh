#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}/crossing
mkdir -p "$out"

iverilog -g2012 -o "$out/sim" rtl/uop_pkg.sv rtl/uop_sync.sv rtl/uop_reset_sync.sv sim/ICGx1_ASAP7_75t_R.sv \
  rtl/uop_clock_gate.sv rtl/uop_ahb_slave.sv rtl/uop_ctrl_regs.sv tb/uop_ctrl_crossing_tb.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "crossing NO VERDICT, the bench did not build"
  exit 1
}

start=$(date +%s.%N)
vvp -n "$out/sim" > "$out/crossing.log" 2>&1 || true
stop=$(date +%s.%N)

grep -E '^(ERROR|delays|plain|[0-9]+ trials)' "$out/crossing.log" | head -60 || true
verdict=$(grep -E '^(PASS|FAIL) crossing' "$out/crossing.log" | tail -1 || true)
printf 'crossing %s %s s\n' "${verdict:-NO VERDICT}" "$(awk -v a="$start" -v b="$stop" 'BEGIN { printf "%.1f", b - a }')"
case "$verdict" in
  "PASS crossing"*) exit 0 ;;
  *) exit 1 ;;
esac

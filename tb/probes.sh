#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}/probes
mkdir -p "$out"
rm -f "$out"/*.log

BENCH_OUT=$out BENCH_DEFINES=+define+UOP_PROBES tb/run.sh stream resets

# each run must end BENCH PASS and show that its probes were compiled in
status=0
for run in test=stream,seed=1:"CONFLICTS reads" test=resets:"after the one-cycle core reset"; do
  log="$out/${run%%:*}.log"
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "probes ${run%%:*}: ${verdict:-NO VERDICT}"
    status=1
  elif ! grep -q "${run#*:}" "$log" || grep -q "probe check not compiled" "$log"; then
    echo "probes ${run%%:*}: the probe check did not run"
    status=1
  fi
done
[ $status -eq 0 ] && echo "probes PASS"
exit $status

#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh bank BANK_NETLIST | top TOP_NETLIST BANK_NETLIST (.v, or .odb to write one)"
level=${1:-}
case "$level" in
  bank) [ $# -eq 2 ] || { echo "$usage"; exit 2; }; top=uop_bank; inputs=("$2") ;;
  top) [ $# -eq 3 ] || { echo "$usage"; exit 2; }; top=uop_cache; inputs=("$2" "$3") ;;
  *) echo "$usage"; exit 2 ;;
esac

out=${SCAN_SHIFT_OUT:-build/scan_shift}/$level
simulator=${SCAN_SHIFT_SIM:-icarus}
case "$simulator" in
  icarus | verilator) ;;
  *) echo "SCAN SHIFT FAIL: SCAN_SHIFT_SIM is $simulator, not icarus or verilator"; exit 1 ;;
esac
threads=${SCAN_SHIFT_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
fault_case=${SCAN_SHIFT_FAULT_CASE:-tests/cases/scan_shift_cut_si.txt}
[ "${SCAN_SHIFT_FAULT:-0}" = 1 ] && out=$out-$(basename "$fault_case" .txt)
rm -rf "$out"
mkdir -p "$out/models" "$out/order"
start=$(date +%s)
elapsed() {
  echo "$(($(date +%s) - start)) s"
}

# inputs and tools
for tool in python3 "$([ "$simulator" = verilator ] && echo verilator || echo iverilog)"; do
  command -v "$tool" >/dev/null || { echo "SCAN SHIFT FAIL: missing tool $tool"; exit 1; }
done
for input in "${inputs[@]}"; do
  [ -s "$input" ] || { echo "SCAN SHIFT FAIL: missing netlist $input"; exit 1; }
done
stdcells=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$platform/verilog/stdcell/empty.v" 2>/dev/null || true)
[ -n "$stdcells" ] || { echo "SCAN SHIFT FAIL: no cell models under $platform/verilog/stdcell"; exit 1; }

# a database is written out as a netlist first, without its physical-only cells
netlists=()
for input in "${inputs[@]}"; do
  if [ "${input##*.}" = odb ]; then
    netlist=$out/$(basename "$input" .odb)_$(basename "$(dirname "$input")").v
    SCAN_DB=$input SCAN_NETLIST=$netlist openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl \
      > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; echo "SCAN SHIFT FAIL: no netlist from $input"; exit 1; }
    [ -s "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist from $input"; exit 1; }
    input=$netlist
  fi
  netlists+=("$input")
done
echo "netlists: ${netlists[*]}"

# fault run: one pin of a flop, named by its chain and position in the bank, is left open or tied
if [ "${SCAN_SHIFT_FAULT:-0}" = 1 ]; then
  [ -s "$fault_case" ] || { echo "SCAN SHIFT FAIL: missing fault description $fault_case"; exit 1; }
  fault_chain=$(awk '$1 == "chain" {print $2}' "$fault_case")
  fault_position=$(awk '$1 == "position" {print $2}' "$fault_case")
  fault_pin=$(awk '$1 == "pin" {print $2}' "$fault_case")
  fault_net=$(awk '$1 == "net" {print $2}' "$fault_case")
  [ -n "$fault_chain" ] && [ -n "$fault_position" ] && [ -n "$fault_pin" ] ||
    { echo "SCAN SHIFT FAIL: $fault_case needs a chain, a position and a pin"; exit 1; }
  bank=${netlists[${#netlists[@]}-1]}
  mkdir -p "$out/good"
  python3 scripts/scan_trace.py --top uop_bank --report "$out/good/chains.txt" --order "$out/good" "$bank" \
    > "$out/good/trace.log" || { cat "$out/good/trace.log"; echo "SCAN SHIFT FAIL: the fault needs a good bank netlist"; exit 1; }
  flop=$(sed -n "${fault_position}p" "$out/good/chain_$fault_chain.txt")
  [ -n "$flop" ] || { echo "SCAN SHIFT FAIL: bank chain $fault_chain has no flop $fault_position"; exit 1; }
  python3 scripts/scan_trace.py --fault "$flop" "$fault_pin" "$fault_net" "$out/bank_fault.v" "$bank"
  netlists[${#netlists[@]}-1]=$out/bank_fault.v
  echo "fault: $fault_pin of $flop, flop $fault_position of bank chain $fault_chain, on ${fault_net:-no net}" \
    "in $out/bank_fault.v"
fi

# structural trace from each scan_in through SI and QN to its scan_out
trace_status=0
python3 scripts/scan_trace.py --top "$top" --report "$out/chains.txt" --order "$out/order" "${netlists[@]}" ||
  trace_status=$?
[ -s "$out/chains.txt" ] || { echo "SCAN SHIFT FAIL: the trace gave no chains"; exit 1; }
chains=$(wc -l < "$out/chains.txt")
echo "trace done at $(elapsed)"

# balance of the core clock chains, each of which runs through a bank
balance_status=0
if [ "$level" = top ]; then
  read -r core longest shortest < <(awk '$3 == "length" && $8 > 0 {
      count++; if ($4 > longest) longest = $4; if (shortest == 0 || $4 < shortest) shortest = $4 }
    END {print count + 0, longest + 0, shortest + 0}' "$out/chains.txt")
  if [ "$core" -ne 16 ] || [ "$shortest" -eq 0 ]; then
    echo "balance: $core core clock chains traced through a bank, not 16"
    balance_status=1
  else
    ratio=$(awk -v long="$longest" -v short="$shortest" 'BEGIN {printf "%.3f", long / short}')
    echo "balance: 16 core clock chains of $shortest to $longest flops, longest over shortest $ratio (limit 1.100)"
    awk -v ratio="$ratio" 'BEGIN {exit !(ratio <= 1.1)}' || balance_status=1
  fi
fi

# platform models for each threshold, with 10 ps from clock to output on the sequential cells. without it
# verilator passes a value through several flops on one edge, and icarus does where clock trees of unequal
# depth meet
for threshold in R L SL; do
  for model in $stdcells; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$threshold/; s/^(\s*buf) \((QN?), (int_fwire_IQN?)\);/\1 #0.01 (\2, \3);/" \
      "$model" > "$out/models/$(basename "$model" .v)_$threshold.v"
  done
done
grep -q "module SDFHx1_ASAP7_75t_SL" "$out"/models/*SEQ*_SL.v && grep -q "buf #0.01 (QN" "$out"/models/*SEQ*_R.v ||
  { echo "SCAN SHIFT FAIL: the platform's flop models did not take the clock to output delay"; exit 1; }

# bench
plusargs=()
while read -r _ chain kind length _ invert _; do
  [ "$kind" = length ] && plusargs+=("+length_$chain=$length" "+invert_$chain=$invert")
done < "$out/chains.txt"
sources=(tb/scan_shift_tb.sv sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv "$out"/models/*.v "${netlists[@]}")
defines=(-DSCAN_CHAINS=$chains)
[ "$level" = top ] && defines+=(-DSCAN_TOP)
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j "$threads" --top-module scan_shift_tb "${defines[@]}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-PINMISSING \
    --Mdir "$out/obj" -o scan_shift_tb "${sources[@]}" > "$out/build.log" 2>&1 ||
    { tail -20 "$out/build.log"; echo "SCAN SHIFT FAIL: bench build"; exit 1; }
  run=("$out/obj/scan_shift_tb")
else
  iverilog -g2012 -s scan_shift_tb "${defines[@]}" -o "$out/scan_shift.vvp" "${sources[@]}" > "$out/build.log" 2>&1 ||
    { grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" | tail -20; echo "SCAN SHIFT FAIL: bench build"; exit 1; }
  run=(vvp -n "$out/scan_shift.vvp")
fi
echo "$simulator build done at $(elapsed)"
"${run[@]}" "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
grep -E '^(chain|shifting|SCAN)' "$out/sim.log" || true
echo "simulation done at $(elapsed)"

verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" | tail -1 || true)
if [ "$verdict" = "SCAN PASS" ] && [ $trace_status -eq 0 ] && [ $balance_status -eq 0 ]; then
  echo "SCAN SHIFT PASS ($level)"
  exit 0
fi
echo "SCAN SHIFT FAIL ($level): trace $([ $trace_status -eq 0 ] && echo passed || echo failed)," \
  "balance $([ $balance_status -eq 0 ] && echo passed || echo failed), simulation ${verdict:-gave no verdict}"
exit 1

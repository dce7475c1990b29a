# scan shift simulation through every chain, on the routed netlists unless others are named
SCAN_BANK_NETLIST ?= build/bank/6_final.v
SCAN_TOP_NETLIST ?= build/cache/6_final.v
SCAN_SHIFT_OUT ?= build/scan_shift

.PHONY: scan-shift-bank scan-shift scan-shift-fault scan-shift-fault-si scan-shift-fault-se

scan-shift-bank:
	SCAN_SHIFT_OUT=$(SCAN_SHIFT_OUT) scripts/scan_shift.sh bank $(SCAN_BANK_NETLIST)

scan-shift:
	SCAN_SHIFT_OUT=$(SCAN_SHIFT_OUT) scripts/scan_shift.sh top $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

# the bank with a faulty flop must fail: an open scan input in the trace and the simulation,
# a scan enable tied low in the simulation alone
scan-shift-fault: scan-shift-fault-si scan-shift-fault-se

scan-shift-fault-si:
	mkdir -p $(SCAN_SHIFT_OUT)
	if SCAN_SHIFT_FAULT=1 SCAN_SHIFT_FAULT_CASE=tests/cases/scan_shift_cut_si.txt SCAN_SHIFT_OUT=$(SCAN_SHIFT_OUT) \
	  scripts/scan_shift.sh bank $(SCAN_BANK_NETLIST) > $(SCAN_SHIFT_OUT)/fault_si.log 2>&1; then \
	  cat $(SCAN_SHIFT_OUT)/fault_si.log; echo "the scan shift check passed a bank with an open scan input"; exit 1; fi
	cat $(SCAN_SHIFT_OUT)/fault_si.log
	grep -q "^chain 1: scan_in\[1\] breaks after " $(SCAN_SHIFT_OUT)/fault_si.log
	grep -q "^chain 1: no traced length, its output matches the pattern at no length: FAIL" $(SCAN_SHIFT_OUT)/fault_si.log
	grep -q "^chain 0: shifts through .* as traced: PASS" $(SCAN_SHIFT_OUT)/fault_si.log

scan-shift-fault-se:
	mkdir -p $(SCAN_SHIFT_OUT)
	if SCAN_SHIFT_FAULT=1 SCAN_SHIFT_FAULT_CASE=tests/cases/scan_shift_se_low.txt SCAN_SHIFT_OUT=$(SCAN_SHIFT_OUT) \
	  scripts/scan_shift.sh bank $(SCAN_BANK_NETLIST) > $(SCAN_SHIFT_OUT)/fault_se.log 2>&1; then \
	  cat $(SCAN_SHIFT_OUT)/fault_se.log; echo "the scan shift check passed a bank with a scan enable tied low"; exit 1; fi
	cat $(SCAN_SHIFT_OUT)/fault_se.log
	grep -q "^SCAN SHIFT FAIL (bank): trace passed, balance passed, simulation SCAN FAIL: 1 of 2 chains" \
	  $(SCAN_SHIFT_OUT)/fault_se.log
	grep -q "^chain 1: traced as [0-9]* flops, output [a-z]*, but its output matches the pattern at no length: FAIL" \
	  $(SCAN_SHIFT_OUT)/fault_se.log

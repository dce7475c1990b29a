# standard-cell power of the idle and one-window runs against full load, outside CI
POWER_OUT ?= build/power
POWER_TOP_NETLIST ?= build/cache/6_final.v
POWER_TOP_SPEF ?= build/cache/6_final.spef
POWER_BANK_NETLIST ?= build/bank/6_final.v
POWER_BANK_SPEF ?= build/bank/6_final.spef
POWER_ENV = FLOW_HOME=$(FLOW_HOME) POWER_OUT=$(POWER_OUT) \
  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
  POWER_BANK_NETLIST=$(POWER_BANK_NETLIST) POWER_BANK_SPEF=$(POWER_BANK_SPEF)

.PHONY: power-ratios power-ratios-fault
power-ratios:
	$(POWER_ENV) scripts/power_ratios.sh

# the idle activity swapped for the full load's must fail, on the traces of the last power-ratios run
power-ratios-fault:
	test -s $(POWER_OUT)/workload/activity.saif
	if $(POWER_ENV) POWER_STAGE=sta POWER_SAIF_idle=$(POWER_OUT)/workload/activity.saif \
	  POWER_REPORT=$(POWER_OUT)/power_ratios_fault.rpt scripts/power_ratios.sh > $(POWER_OUT)/power_ratios_fault.log 2>&1; then \
	  echo "the power ratio check passed an idle run with the full-load activity"; exit 1; fi
	grep -E "^idle .* FAIL$$" $(POWER_OUT)/power_ratios_fault.rpt
	grep "^ERROR the idle activity lasts" $(POWER_OUT)/power_ratios_fault.rpt

# four-state simulation after reset (Icarus)
FOUR_STATE_OUT ?= build/four_state

.PHONY: four-state four-state-netlist four-state-fault

four-state:
	FOUR_STATE_OUT=$(FOUR_STATE_OUT)/rtl bash scripts/four_state.sh

# final netlists only, never rebuilt from here, so a missing one fails the run
four-state-netlist:
	FOUR_STATE_OUT=$(FOUR_STATE_OUT)/netlist FOUR_STATE_NETLISTS="build/cache/6_final.v build/bank/6_final.v" \
	  FLOW_HOME=$(FLOW_HOME) bash scripts/four_state.sh

# the copy without the fetch-target queue's ready reset must fail on ft_ready in both runs
four-state-fault:
	mkdir -p $(FOUR_STATE_OUT)
	if FOUR_STATE_OUT=$(FOUR_STATE_OUT)/fault FOUR_STATE_FAULT=1 bash scripts/four_state.sh \
	  > $(FOUR_STATE_OUT)/fault.log 2>&1; then \
	  echo "the four-state check passed a register without reset"; exit 1; fi
	cat $(FOUR_STATE_OUT)/fault.log
	grep -q "^running  FAIL ft_ready unknown" $(FOUR_STATE_OUT)/fault.log
	grep -q "^stopped  FAIL ft_ready unknown" $(FOUR_STATE_OUT)/fault.log

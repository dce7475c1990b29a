BUILD := ../build/models
LIMIT := 300
RUMUR_FLAGS := --threads 4 --counterexample-trace diff

# OLD_RULES=1 checks the rules from before an invalidation ended a waiting miss, which must deadlock
OLD_RULES := 0
ifeq ($(OLD_RULES),1)
ENDS_WAIT := false
else
ENDS_WAIT := true
endif

MODELS := uop_messages uop_pipeline

deadlock_uop_messages := stuck
deadlock_uop_pipeline := off

.PHONY: all $(MODELS) FORCE
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m FORCE | $(BUILD)
	sed 's/INVALIDATE_ENDS_WAIT: true;/INVALIDATE_ENDS_WAIT: $(ENDS_WAIT);/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --deadlock-detection=$(deadlock_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run cut off by the time limit fails like one that finds an error
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "$@: exit $$status after $$(( $$(date +%s) - start )) s" >> $(BUILD)/$@.log; \
	grep -v "thread [0-9]*:" $(BUILD)/$@.log | grep -E "Assertion failed|deadlock|No error found|states, |exit" ; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$@.log

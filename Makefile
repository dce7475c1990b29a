FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
# Python with the klayout module
PYTHON_EXE ?= python3
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK = build/bank
BANK_CONFIG = flow/uop_bank/config.mk
BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(BANK_CONFIG) \
  WORK_HOME=$(CURDIR)/$(BANK)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
BANK_SDC = constraints/uop_bank_func.sdc constraints/uop_bank_common.sdc
BANK_RTL = $(addprefix rtl/,uop_pkg.sv uop_clock_gate.sv uop_data_ram.sv uop_meta_ram.sv uop_data_collar.sv uop_meta_collar.sv uop_bank.sv)
STAGE_DEPS = flow/scripts/load.tcl $(BANK_CONFIG) $(BANK_SDC)

bank_stage = $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: bank-synth bank-floorplan bank-place bank-views bank-early cache-synth cache-early \
  ci-flow check-floorplan check-floorplan-fault clean-bank

# bank synthesis
bank-synth: $(BANK)/1_synth.v

$(BANK)/1_synth.v: $(BANK_RTL) $(BANK_CONFIG) $(BANK_SDC)
	$(BANK_ORFS) $(CURDIR)/$(BANK)/orfs/results/asap7/uop_bank/base/1_2_yosys.v
	cp $(BANK)/orfs/results/asap7/uop_bank/base/1_2_yosys.v $@

# bank floorplan
bank-floorplan: $(BANK)/2_5_scan.odb

$(BANK)/2_1_floorplan.odb: $(BANK)/1_synth.v flow/scripts/floorplan.tcl $(STAGE_DEPS)
	$(call bank_stage,floorplan)

$(BANK)/2_2_macros.odb: $(BANK)/2_1_floorplan.odb flow/scripts/macro_place.tcl $(STAGE_DEPS)
	$(call bank_stage,macro_place)

$(BANK)/2_3_taps.odb: $(BANK)/2_2_macros.odb flow/scripts/taps.tcl $(STAGE_DEPS)
	$(call bank_stage,taps)

$(BANK)/2_4_pdn.odb: $(BANK)/2_3_taps.odb flow/scripts/pdn.tcl $(STAGE_DEPS)
	$(call bank_stage,pdn)

$(BANK)/2_5_scan.odb: $(BANK)/2_4_pdn.odb flow/scripts/scan_swap.tcl $(STAGE_DEPS)
	$(call bank_stage,scan_swap)

# bank placement
bank-place: $(BANK)/3_5_report.done

$(BANK)/3_1_global.odb: $(BANK)/2_5_scan.odb flow/scripts/global_place.tcl $(STAGE_DEPS)
	$(call bank_stage,global_place)

$(BANK)/3_2_stitch.odb: $(BANK)/3_1_global.odb flow/scripts/scan_stitch.tcl $(STAGE_DEPS)
	$(call bank_stage,scan_stitch)

$(BANK)/3_3_resized.odb: $(BANK)/3_2_stitch.odb flow/scripts/resize.tcl $(STAGE_DEPS)
	$(call bank_stage,resize)

$(BANK)/3_4_place.odb: $(BANK)/3_3_resized.odb flow/scripts/detail_place.tcl $(STAGE_DEPS)
	$(call bank_stage,detail_place)

$(BANK)/3_5_report.done: $(BANK)/3_4_place.odb flow/scripts/report_place.tcl $(STAGE_DEPS)
	$(call bank_stage,report_place)
	touch $@

# bank views for the top, one corner a session
bank-views: $(BANK)/uop_bank.lef $(BANK)/uop_bank_slow.lib $(BANK)/uop_bank_typical.lib $(BANK)/uop_bank_fast.lib

$(BANK)/uop_bank_%.lib: $(BANK)/3_4_place.odb flow/scripts/write_views.tcl $(STAGE_DEPS)
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$*

$(BANK)/uop_bank.lef: $(BANK)/uop_bank_slow.lib

bank-early: $(BANK)/3_4_place.odb
	signoff run signoff/uop_bank.toml --early $(BANK)/3_4_place.odb --out build/signoff_early_bank

# bank back end: clock tree, routing, GDS, routed views and its sign-off run
include flow/uop_bank/backend.mk

# top synthesis, with the bank as a black box whose views come from the placed bank
CACHE = build/cache
CACHE_CONFIG = flow/uop_cache/config.mk
CACHE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CACHE_CONFIG) \
  WORK_HOME=$(CURDIR)/$(CACHE)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
CACHE_SDC = constraints/uop_cache_func.sdc constraints/uop_cache_common.sdc
CACHE_RTL = $(addprefix rtl/,uop_pkg.sv uop_sync.sv uop_reset_sync.sv uop_clock_gate.sv uop_ahb_slave.sv \
  uop_ctrl_regs.sv uop_ctrl.sv uop_bist_seq.sv uop_tap.sv uop_fetch_queue.sv uop_pointer_select.sv uop_issue.sv uop_response_xbar.sv \
  uop_check.sv uop_align.sv uop_fill_dist.sv uop_credit.sv uop_cache.sv)

cache-synth: $(CACHE)/1_synth.v

# bank views for the top's placement, written from the placed bank without the arcs of its unbuilt clock tree
$(CACHE)/bank/uop_bank_%.lib: $(BANK)/3_4_place.odb flow/scripts/cache_bank_views.tcl
	$(BANK_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/cache_bank_views.tcl RUN_LOG_NAME_STEM=cache_views_$* \
	  VIEW_CORNER=$* BANK_ODB=$(CURDIR)/$(BANK)/3_4_place.odb BANK_VIEWS=$(CURDIR)/$(CACHE)/bank

$(CACHE)/bank/uop_bank.lef: $(CACHE)/bank/uop_bank_slow.lib

$(CACHE)/1_synth.v: $(CACHE_RTL) $(CACHE_CONFIG) $(CACHE_SDC) $(CACHE)/bank/uop_bank.lef $(CACHE)/bank/uop_bank_slow.lib $(CACHE)/bank/uop_bank_fast.lib
	$(CACHE_ORFS) $(CURDIR)/$(CACHE)/orfs/results/asap7/uop_cache/base/1_2_yosys.v
	cp $(CACHE)/orfs/results/asap7/uop_cache/base/1_2_yosys.v $@

# top stages, four threads, on the routed bank's views
CACHE_STAGE_DEPS = flow/scripts/load.tcl $(CACHE_CONFIG) $(CACHE_SDC) \
  $(BANK_VIEWS)/uop_bank.lef $(BANK_VIEWS)/uop_bank_slow.lib $(BANK_VIEWS)/uop_bank_fast.lib
cache_stage = $(CACHE_ORFS) NUM_CORES=4 BANK_DIR=$(CURDIR)/$(BANK_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl \
  RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: cache-floorplan cache-place cache-flat-timing
cache-floorplan: $(CACHE)/2_5_scan.odb

$(CACHE)/2_1_floorplan.odb: $(CACHE)/1_synth.v flow/scripts/cache_floorplan.tcl $(CACHE_STAGE_DEPS)
	$(call cache_stage,cache_floorplan)

$(CACHE)/2_4_pdn.odb: $(CACHE)/2_1_floorplan.odb flow/scripts/cache_pdn.tcl flow/scripts/merge_stack_m6.tcl $(CACHE_STAGE_DEPS)
	$(call cache_stage,cache_pdn)

$(CACHE)/2_5_scan.odb: $(CACHE)/2_4_pdn.odb flow/scripts/cache_scan.tcl $(CACHE_STAGE_DEPS)
	$(call cache_stage,cache_scan)

cache-place: $(CACHE)/3_5_report.done

$(CACHE)/3_1_global.odb: $(CACHE)/2_5_scan.odb flow/scripts/cache_global_place.tcl flow/scripts/strip_cells.tcl \
  $(CACHE_STAGE_DEPS)
	$(call cache_stage,cache_global_place)

$(CACHE)/3_2_stitch.odb: $(CACHE)/3_1_global.odb flow/scripts/cache_stitch.tcl $(CACHE_STAGE_DEPS)
	$(call cache_stage,cache_stitch)

$(CACHE)/3_4_place.odb: $(CACHE)/3_2_stitch.odb flow/scripts/cache_repair.tcl flow/scripts/strip_cells.tcl flow/scripts/cell_padding.tcl $(CACHE_STAGE_DEPS)
	$(call cache_stage,cache_repair)

$(CACHE)/3_5_report.done: $(CACHE)/3_4_place.odb flow/scripts/cache_report.tcl $(CACHE_STAGE_DEPS)
	$(call cache_stage,cache_report)
	touch $@

# flat timing of both levels at placement, with placement parasitics written by each level, one corner a session
cache-flat-timing: $(CACHE)/3_5_report.done $(BANK)/3_4_place.odb
	$(BANK_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/cache_export.tcl RUN_LOG_NAME_STEM=flat_export \
	  EXPORT_ODB=$(CURDIR)/$(BANK)/3_4_place.odb EXPORT_STEM=$(CURDIR)/$(CACHE)/flat/bank_place
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_REPORTS=$(CACHE)/reports FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_NETLIST=$(CACHE)/3_4_place.v FLAT_TOP_SPEF=$(CACHE)/3_4_place_$$corner.spef \
	  FLAT_BANK_NETLIST=$(CACHE)/flat/bank_place.v FLAT_BANK_SPEF=$(CACHE)/flat/bank_place.spef \
	  FLAT_SDC=constraints/uop_cache_func.sdc \
	  sta -no_init -exit scripts/flat_timing.tcl > $(CACHE)/reports/flat_timing_$$corner.rpt || exit 1; \
	done

# top back end: clock tree, routing, GDS and its sign-off run
include flow/uop_cache/backend.mk

cache-early: $(CACHE)/1_synth.v
	signoff run signoff/uop_cache.toml --early $(CACHE)/1_synth.v --out build/signoff_early_cache

# checks
ci-flow: $(BANK)/3_2_stitch.odb
	for mode in func shift bist; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode \
	    CHECK_DB=$(CURDIR)/$(BANK)/3_2_stitch.odb CHECK_SDC=$(CURDIR)/constraints/uop_bank_$$mode.sdc || exit 1; \
	done

check-floorplan: $(BANK)/3_4_place.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(CURDIR)/$(BANK)/3_4_place.odb

# a copy with one data macro turned must fail the floorplan check
check-floorplan-fault: $(BANK)/3_4_place.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/turn_macro.tcl RUN_LOG_NAME_STEM=turn_macro \
	  CHECK_DB=$(CURDIR)/$(BANK)/3_4_place.odb FAULT_DB=$(CURDIR)/$(BANK)/fault_turned_macro.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
	  CHECK_DB=$(CURDIR)/$(BANK)/fault_turned_macro.odb

clean-bank:
	rm -rf $(BANK)/orfs $(BANK)/*.odb $(BANK)/*.v $(BANK)/*.lib $(BANK)/*.lef $(BANK)/*.png $(BANK)/*.done $(BANK)/reports

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C models

# continuous integration: function, the bank's flow through placement, early sign-off of both levels and the floorplan check
SIGNOFF_CORES = 8

.PHONY: ci ci-function ci-early ci-floorplan ci-checks
ci: ci-function ci-flow ci-early ci-floorplan ci-checks

ci-function:
	signoff run signoff/uop_cache.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_cache
	signoff run signoff/uop_bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_bank

ci-early: $(BANK)/3_2_stitch.odb $(CACHE)/1_synth.v
	signoff run signoff/uop_bank.toml --early $(BANK)/3_2_stitch.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early_bank
	signoff run signoff/uop_cache.toml --early $(CACHE)/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci_early_cache

# the check must pass on the legally placed bank and fail, for the stated reason, on a copy with a data macro turned
ci-floorplan: $(BANK)/3_4_place.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=ci_floorplan CHECK_DB=$(CURDIR)/$(BANK)/3_4_place.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/turn_macro.tcl RUN_LOG_NAME_STEM=ci_turn_macro \
	  CHECK_DB=$(CURDIR)/$(BANK)/3_4_place.odb FAULT_DB=$(CURDIR)/$(BANK)/ci_turned_macro.odb
	if $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=ci_floorplan_fault \
	  CHECK_DB=$(CURDIR)/$(BANK)/ci_turned_macro.odb > $(BANK)/ci_floorplan_fault.log 2>&1; then \
	  echo "the floorplan check passed a turned macro"; exit 1; fi
	grep -q "FAIL macro u_data2.u_ram is R0, not MX" $(BANK)/ci_floorplan_fault.log

# share of flops behind clock gates over both levels, the bank counted once for each copy
.PHONY: check-gating
check-gating: $(BANK)/3_4_place.odb $(CACHE)/3_4_place.odb
	CHECK_DBS="$(CURDIR)/$(BANK)/3_4_place.odb 8 $(CURDIR)/$(CACHE)/3_4_place.odb 1" GATED_MIN_PCT=95 \
	  openroad -exit -no_init -no_splash scripts/clock_gating.tcl

# share of SLVT cells in each level's final netlist, against the specification's 35 %
.PHONY: slvt-share slvt-share-fault
$(BANK)/6_final.v: $(BANK)/6_final.odb
$(CACHE)/6_final.v: $(CACHE)/6_final.odb

slvt-share: $(BANK)/6_final.v $(CACHE)/6_final.v
	tclsh scripts/slvt_share.tcl $(BANK)/6_final.v uop_bank 35 fakeram7_64x256 fakeregfile_64x64
	tclsh scripts/slvt_share.tcl $(CACHE)/6_final.v uop_cache 35 uop_bank

# a netlist above the limit and one with a cell of no known threshold must both fail
slvt-share-fault:
	tclsh scripts/slvt_share.tcl tests/cases/slvt_high.v level 35 | grep -q "slvt_share FAIL level 66.7 %" && \
	  ! tclsh scripts/slvt_share.tcl tests/cases/slvt_high.v level 35 > /dev/null
	! tclsh scripts/slvt_share.tcl tests/cases/slvt_unknown_cell.v level 35 2>&1 | grep -q PASS && \
	  ! tclsh scripts/slvt_share.tcl tests/cases/slvt_unknown_cell.v level 35 > /dev/null 2>&1

# the top's bump feed points for the sign-off's static IR analysis, written from its final grid
signoff/uop_cache_bumps.toml: $(CACHE)/6_final.odb scripts/bump_sources.tcl
	BUMP_DB=$(CACHE)/6_final.odb BUMP_OUT=$@ openroad -exit -no_init -no_splash scripts/bump_sources.tcl

# combined static drop of the top and the worst bank from both levels' whole sign-off runs
.PHONY: ir-combined ir-combined-fault
ir-combined:
	tclsh scripts/ir_combined.tcl build/signoff/bank_full/report.json build/signoff/cache_full/report.json

# a report without the figure and one with too high a drop must both fail
ir-combined-fault:
	! tclsh scripts/ir_combined.tcl tests/cases/ir_report_no_figure.json tests/cases/ir_report_no_figure.json
	tclsh scripts/ir_combined.tcl tests/cases/ir_report_high.json tests/cases/ir_report_high.json | grep -q "ir_drop_combined FAIL" && \
	  ! tclsh scripts/ir_combined.tcl tests/cases/ir_report_high.json tests/cases/ir_report_high.json > /dev/null
	tclsh scripts/ir_combined.tcl tests/cases/ir_report_high_record.json tests/cases/ir_report_high_record.json | \
	  grep -q "ir_drop_combined FAIL" && \
	  ! tclsh scripts/ir_combined.tcl tests/cases/ir_report_high_record.json tests/cases/ir_report_high_record.json > /dev/null

# the project's own checks beside sign-off
include scripts/four_state.mk
include scripts/scan_shift.mk
include scripts/power_ratios.mk
include scripts/metal_gaps.mk

# flat timing of both routed levels, each bank copy with its own parasitics, in every mode at SS and FF
.PHONY: flat-timing flat-timing-fault
FLAT_ROUTED = $(CACHE)/reports/flat
flat-timing: $(CACHE)/6_final.odb $(BANK)/6_final.odb
	mkdir -p $(FLAT_ROUTED)
	for mode in func shift bist; do \
	  for corner in slow fast; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_PROPAGATED=1 FLAT_REPORTS=$(FLAT_ROUTED) FLOW_HOME=$(FLOW_HOME) \
	    FLAT_TOP_NETLIST=$(CACHE)/6_final.v FLAT_TOP_SPEF=$(CACHE)/6_final.spef \
	    FLAT_BANK_NETLIST=$(BANK)/6_final.v FLAT_BANK_SPEF=$(BANK)/6_final.spef \
	    FLAT_SDC=constraints/uop_cache_$$mode.sdc \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_ROUTED)/$${mode}_$$corner.rpt || exit 1; \
	  done; \
	done
	grep -h -A12 "^pointer loop" $(FLAT_ROUTED)/func_slow.rpt

# parasitics that cannot be read must stop the flat timing
flat-timing-fault:
	mkdir -p $(FLAT_ROUTED)
	if FLAT_CORNER=slow FLAT_MODE=func FLAT_PROPAGATED=1 FLAT_REPORTS=$(FLAT_ROUTED) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_NETLIST=$(BANK)/1_synth.v FLAT_TOP_SPEF=$(FLAT_ROUTED)/missing.spef \
	  FLAT_BANK_NETLIST=$(BANK)/1_synth.v FLAT_BANK_SPEF=$(FLAT_ROUTED)/missing.spef \
	  FLAT_SDC=constraints/uop_cache_func.sdc sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_ROUTED)/fault.rpt 2>&1; then \
	  echo "flat timing passed without parasitics"; exit 1; fi
	grep -q "cannot read FLAT_TOP_SPEF" $(FLAT_ROUTED)/fault.rpt

# modules changed after the RTL freeze with their function kept, each proven equal to its frozen copy, and the
# proof seen to fail on a frozen fetch-target queue with its ready threshold moved and on a frozen credit unit
# that reserves nothing for the held windows
.PHONY: equiv-change equiv-change-fault
# The fetch-target queue's frozen copy gets the gate mend made since (the gate also open in every cycle of the
# core reset), since the queue was changed there on purpose.
equiv-change:
	mkdir -p build/equiv
	git show 40121d2:rtl/uop_fetch_queue.sv | sed 's/(gate_enable),/(gate_enable | !rst_n),/' > build/equiv/queue_mended.sv
	grep -q "gate_enable | !rst_n" build/equiv/queue_mended.sv
	scripts/equiv_change.sh uop_fetch_queue build/equiv/queue_mended.sv
	scripts/equiv_change.sh uop_credit

equiv-change-fault:
	mkdir -p build/equiv
	git show 40121d2:rtl/uop_fetch_queue.sv | sed "s/POS_W'(FTQ_DEPTH - 2)/POS_W'(FTQ_DEPTH - 3)/; s/(gate_enable),/(gate_enable | !rst_n),/" \
	  > build/equiv/frozen_fault.sv
	! grep -q "FTQ_DEPTH - 2" build/equiv/frozen_fault.sv
	if scripts/equiv_change.sh uop_fetch_queue build/equiv/frozen_fault.sv; then \
	  echo "the proof passed a changed threshold"; exit 1; fi
	git show 40121d2:rtl/uop_credit.sv | sed "s/ + 4'(hold_count)//" > build/equiv/credit_fault.sv
	! grep -q "4'(hold_count)" build/equiv/credit_fault.sv
	if scripts/equiv_change.sh uop_credit build/equiv/credit_fault.sv; then \
	  echo "the proof passed a credit unit that ignores the held windows"; exit 1; fi

# the issue unit changed after the freeze: its equality with the frozen copy needs youngest to be one-hot, which
# holds only in reachable states, so it is proven from reset, and the proof seen to fail on an issue unit whose
# pointer 1 no longer yields to pointer 0 in one bank. The frozen copy gets the conflict counter's mend (a
# conflict counts also in a cycle with a failed check), since the unit was changed there on purpose.
.PHONY: equiv-reach equiv-reach-fault
ISSUE_MEND = s/ev_conflict <= conflict \& !squash;/ev_conflict <= conflict;/
equiv-reach:
	FROZEN_MEND='$(ISSUE_MEND)' scripts/equiv_reach.sh uop_issue rtl/uop_issue.sv rtl/uop_pointer_select.sv

equiv-reach-fault:
	mkdir -p build/equiv
	sed 's/ \& nl_ptr0\[from\]\[PTR_W-1 -: BANK_W\] != BANK_W.(b)}});/}});/' rtl/uop_pointer_select.sv > build/equiv/select_fault.sv
	! cmp -s rtl/uop_pointer_select.sv build/equiv/select_fault.sv
	if FROZEN_MEND='$(ISSUE_MEND)' scripts/equiv_reach.sh uop_issue rtl/uop_issue.sv build/equiv/select_fault.sv; then \
	  echo "the proof passed an issue unit whose pointer 1 does not yield"; exit 1; fi

# the fill register changed after the freeze to load whenever it is free: random traffic through it and its frozen
# copy side by side, every control output equal and the line equal whenever a fill is sent, and the comparison seen
# to fail on a copy that also loads while it holds a fill
.PHONY: lockstep-fill lockstep-fill-fault
LOCKSTEP = build/lockstep
LOCKSTEP_SOURCES = rtl/uop_pkg.sv sim/ICGx1_ASAP7_75t_R.sv rtl/uop_clock_gate.sv $(LOCKSTEP)/frozen.sv

$(LOCKSTEP)/frozen.sv:
	mkdir -p $(LOCKSTEP)
	git show 40121d2:rtl/uop_fill_dist.sv | sed 's/^module uop_fill_dist\b/module uop_fill_dist_frozen/' > $@

lockstep-fill: $(LOCKSTEP)/frozen.sv
	iverilog -g2012 -o $(LOCKSTEP)/sim $(LOCKSTEP_SOURCES) rtl/uop_fill_dist.sv tb/uop_fill_dist_lockstep_tb.sv
	vvp -n $(LOCKSTEP)/sim | tee $(LOCKSTEP)/lockstep.log
	grep -q "^PASS lockstep" $(LOCKSTEP)/lockstep.log

lockstep-fill-fault: $(LOCKSTEP)/frozen.sv
	sed "s/    if (fill_ready) begin/    if (1'b1) begin/" rtl/uop_fill_dist.sv > $(LOCKSTEP)/fault.sv
	! cmp -s rtl/uop_fill_dist.sv $(LOCKSTEP)/fault.sv
	iverilog -g2012 -o $(LOCKSTEP)/sim_fault $(LOCKSTEP_SOURCES) $(LOCKSTEP)/fault.sv tb/uop_fill_dist_lockstep_tb.sv
	vvp -n $(LOCKSTEP)/sim_fault > $(LOCKSTEP)/fault.log
	grep -q "^FAIL lockstep" $(LOCKSTEP)/fault.log

# the AHB-Lite register crossing with skewed wires, a fabric reset against a write in flight
.PHONY: crossing-bench
crossing-bench:
	tb/crossing.sh

# the testbench's probe checks, which read inside the block and so run on the RTL only
.PHONY: bench-probes
bench-probes:
	tb/probes.sh

# the project's own checks that need no layout, each also seen to fail on a bad input
ci-checks: four-state four-state-fault ir-combined-fault slvt-share-fault metal-gaps-fault crossing-bench bench-probes

# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, parasitics and constraints
HANDOFF = build/handoff
CACHE_VIEWS = $(CACHE)/views

$(CACHE_VIEWS)/uop_cache_func.sdc: $(CACHE_SDC)
	mkdir -p $(CACHE_VIEWS)
	cp constraints/uop_cache_func.sdc $@
	grep -v '^set_driving_cell' constraints/uop_cache_common.sdc > $(CACHE_VIEWS)/uop_cache_common.sdc

$(CACHE_VIEWS)/uop_cache_%.lib: $(CACHE)/6_final.odb $(CACHE_VIEWS)/uop_cache_func.sdc flow/scripts/bank_views.tcl
	$(CACHE_ORFS) BANK_DIR=$(CURDIR)/$(BANK_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/bank_views.tcl \
	  RUN_LOG_NAME_STEM=views_routed_$* VIEW_CORNER=$* VIEW_SDC=$(CURDIR)/$(CACHE_VIEWS)/uop_cache_func.sdc \
	  VIEW_DIR=$(CURDIR)/$(CACHE_VIEWS) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(BANK_VIEWS)/uop_bank_typical.lib'

.PHONY: handoff
handoff: bank-views-routed $(BANK)/6_final.gds $(CACHE)/6_final.gds \
  $(CACHE_VIEWS)/uop_cache_slow.lib $(CACHE_VIEWS)/uop_cache_typical.lib $(CACHE_VIEWS)/uop_cache_fast.lib
	for level in bank:uop_bank cache:uop_cache; do \
	  dir=$${level%%:*}; name=$${level##*:}; \
	  mkdir -p $(HANDOFF)/$$name; \
	  cp build/$$dir/6_final.gds $(HANDOFF)/$$name/$$name.gds; \
	  cp build/$$dir/6_final.v $(HANDOFF)/$$name/$$name.v; \
	  cp build/$$dir/6_final.spef $(HANDOFF)/$$name/$$name.spef; \
	  cp build/$$dir/views/$$name.lef build/$$dir/views/$${name}_*.lib $(HANDOFF)/$$name/; \
	  cp constraints/$${name}_*.sdc $(HANDOFF)/$$name/; \
	done

# every level from a clean checkout to GDS, ECOs included, and the hand-off views; then each level's whole
# sign-off run and the own checks on the routed levels, every one run even after another fails (make -k), and
# the target fails if any does. Hours long, outside CI, and its failures are the next work
.PHONY: signoff
signoff:
	$(MAKE) bank-gds bank-views-routed cache-gds handoff
	$(MAKE) -k bank-signoff cache-signoff flat-timing four-state-netlist scan-shift-bank scan-shift power-ratios \
	  ir-combined check-gating slvt-share metal-gaps

# the top's ECO would size for a fifth of its failing endpoints, as its clock tree stage repairs, and route
# its changes for eight iterations, since T8's main route ended on two spacing markers at the hclk pin that
# no further iteration cleared. On T8 its first resize crashed OpenROAD, so the resizing is left out. Moving
# the cells out of the main route's marker spots (ECO_MARKER_SPOTS = 1, flow/scripts/marker_spots.tcl) is left
# out too, since in the trial T27 its route cost about as much as the main route
# the ECO's repair of slew, capacitance and hold on extracted parasitics (ECO_REPAIR = 1) is left out. On T47 (the
# trial T49) its route was clean, but the nets routed again around the repaired cells took long detours among
# the kept wires, and setup fell from -511.6 to -1,645.4 ps. The clock slew limit of 60 ps binds at TT, and on
# T47 the one net over it read 67.7 ps at TT and 92.6 ps at SS, so 75 ps at SS stands for about 55 at TT
ECO_REPAIR = 0
ECO_CLOCK_SLEW_SS = 75
# the global route removes the rail stacks wherever a 5 um square holds more signal pins than STACK_CLEAR_PINS,
# and stops if a rail is then left without a stack for more than STACK_CLEAR_STRETCH um
STACK_CLEAR_PINS = 380
STACK_CLEAR_STRETCH = 35
CACHE_BACKEND_ORFS = $(CACHE_ORFS) NUM_CORES=8 BANK_DIR=$(CURDIR)/$(BANK_VIEWS) GRT_CRITICAL_NETS_PCT=0 GRT_SETUP_REPAIR=0 \
  STACK_CLEAR_PINS=$(STACK_CLEAR_PINS) STACK_CLEAR_STRETCH=$(STACK_CLEAR_STRETCH) \
  ECO_REPAIR_TNS_PCT=20 ECO_DROUTE_END_ITER=8 ECO_RESIZE=0 ECO_REPAIR=$(ECO_REPAIR) ECO_HOLD_MARGIN=10 ECO_CLOCK_SLEW_SS=$(ECO_CLOCK_SLEW_SS)
cache_backend_stage = $(CACHE_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: cache-cts cache-route cache-final cache-gds cache-signoff

# clock tree
cache-cts: $(CACHE)/4_1_cts.odb

$(CACHE)/4_1_cts.odb: $(CACHE)/3_4_place.odb flow/scripts/cache_cts.tcl flow/scripts/cell_padding.tcl flow/scripts/balance_port_clocks.tcl $(CACHE_STAGE_DEPS)
	$(call cache_backend_stage,cache_cts)

# routing
cache-route: $(CACHE)/5_2_route.odb

$(CACHE)/5_1_grt.odb: $(CACHE)/4_1_cts.odb flow/scripts/cache_global_route.tcl flow/scripts/cell_padding.tcl flow/scripts/move_strip_hold_buffers.tcl \
  flow/scripts/clear_dense_stacks.tcl $(CACHE_STAGE_DEPS)
	$(call cache_backend_stage,cache_global_route)

# the detailed route on twelve threads: on eight it took 2 h 45 min on T8 and over 2 h for three passes on T10,
# and it runs alone, the bank being routed before it. It ends after the pass numbered 10, its eleventh, so that
# a route which stalls is still written and its markers are counted by sign-off. T14 was clean after nine
# passes, while T19 held at 73 markers from its tenth with each further pass taking half an hour to an hour
$(CACHE)/5_2_route.odb: $(CACHE)/5_1_grt.odb flow/scripts/route.tcl $(CACHE_STAGE_DEPS)
	$(CACHE_BACKEND_ORFS) NUM_CORES=12 ROUTE_END_ITER=10 run RUN_SCRIPT=$(CURDIR)/flow/scripts/route.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $@))

# fill, final database, netlist and parasitics
cache-final: $(CACHE)/6_final.odb

# timing eco on the routed database, by resizing alone
$(CACHE)/5_3_eco_changes.tcl: $(CACHE)/5_2_route.odb flow/scripts/eco.tcl $(CACHE_STAGE_DEPS)
	$(call cache_backend_stage,eco)

# the resizes, and the cells out of the main route's marker spots when they are asked for, on twelve threads
# like the main route, since the router's first pass walks the whole die
$(CACHE)/5_3_eco.odb: $(CACHE)/5_3_eco_changes.tcl flow/scripts/eco_apply.tcl flow/scripts/marker_spots.tcl
	$(CACHE_BACKEND_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $@))

$(CACHE)/6_final.odb: $(CACHE)/5_3_eco.odb flow/scripts/finish.tcl $(CACHE_STAGE_DEPS)
	$(call cache_backend_stage,finish)

# GDS with the routed bank's GDS merged in, streamed beside the DEF so that the layer map's LEF paths resolve
cache-gds: $(CACHE)/6_final.gds

$(CACHE)/6_final.gds: $(CACHE)/6_final.odb $(BANK)/uop_bank_merge.gds
	$(CACHE_BACKEND_ORFS) RESULTS_DIR=$(CURDIR)/$(CACHE) do-klayout_tech do-klayout do-gds-merged
	mv $(CACHE)/6_1_merged.gds $@

# whole sign-off of the top
cache-signoff: $(CACHE)/6_final.odb $(CACHE)/6_final.gds signoff/uop_cache_bumps.toml
	signoff run signoff/uop_cache.toml -j $(NUM_CORES) --out build/signoff/cache_full

# gaps below 18 nm on M1 to M3 over both levels' whole GDS, the top with the banks merged in
METAL_GAPS_OUT ?= build/metal_gaps
METAL_GAPS_RUN = klayout -b -r scripts/metal_gaps.drc -rd threads=8

.PHONY: metal-gaps metal-gaps-fault

metal-gaps: $(BANK)/6_final.gds $(CACHE)/6_final.gds
	mkdir -p $(METAL_GAPS_OUT)
	rm -f $(METAL_GAPS_OUT)/uop_bank.txt $(METAL_GAPS_OUT)/uop_cache.txt
	$(METAL_GAPS_RUN) -rd input=$(CURDIR)/$(BANK)/6_final.gds -rd top_cell=uop_bank \
	  -rd report=$(CURDIR)/$(METAL_GAPS_OUT)/uop_bank.lyrdb -rd summary=$(CURDIR)/$(METAL_GAPS_OUT)/uop_bank.txt
	$(METAL_GAPS_RUN) -rd input=$(CURDIR)/$(CACHE)/6_final.gds -rd top_cell=uop_cache \
	  -rd report=$(CURDIR)/$(METAL_GAPS_OUT)/uop_cache.lyrdb -rd summary=$(CURDIR)/$(METAL_GAPS_OUT)/uop_cache.txt
	cat $(METAL_GAPS_OUT)/uop_bank.txt $(METAL_GAPS_OUT)/uop_cache.txt
	test `cat $(METAL_GAPS_OUT)/uop_bank.txt $(METAL_GAPS_OUT)/uop_cache.txt | grep -c "^metal_gaps PASS"` -eq 6

# the check must find one gap on each layer of a small layout, pass a gap of exactly 18 nm, and stop on a
# missing file and on a layout without M3
metal-gaps-fault:
	mkdir -p $(METAL_GAPS_OUT)
	rm -f $(METAL_GAPS_OUT)/case.txt
	$(PYTHON_EXE) tests/cases/metal_gaps_case.py $(METAL_GAPS_OUT)/case.gds
	$(METAL_GAPS_RUN) -rd input=$(CURDIR)/$(METAL_GAPS_OUT)/case.gds -rd top_cell=gaps \
	  -rd report=$(CURDIR)/$(METAL_GAPS_OUT)/case.lyrdb -rd summary=$(CURDIR)/$(METAL_GAPS_OUT)/case.txt
	cat $(METAL_GAPS_OUT)/case.txt
	grep -qx "metal_gaps FAIL gaps M1 1 gaps below 18 nm (0.200, 0.026)" $(METAL_GAPS_OUT)/case.txt
	grep -qx "metal_gaps FAIL gaps M2 1 gaps below 18 nm (1.200, 0.024)" $(METAL_GAPS_OUT)/case.txt
	grep -qx "metal_gaps FAIL gaps M3 1 gaps below 18 nm (2.200, 0.023)" $(METAL_GAPS_OUT)/case.txt
	if $(METAL_GAPS_RUN) -rd input=$(CURDIR)/$(METAL_GAPS_OUT)/missing.gds -rd top_cell=gaps \
	  -rd report=$(CURDIR)/$(METAL_GAPS_OUT)/missing.lyrdb -rd summary=$(CURDIR)/$(METAL_GAPS_OUT)/missing.txt; then \
	  echo "the metal gap check passed a missing layout"; exit 1; fi
	$(PYTHON_EXE) tests/cases/metal_gaps_case.py $(METAL_GAPS_OUT)/case_no_m3.gds no_m3
	if $(METAL_GAPS_RUN) -rd input=$(CURDIR)/$(METAL_GAPS_OUT)/case_no_m3.gds -rd top_cell=gaps \
	  -rd report=$(CURDIR)/$(METAL_GAPS_OUT)/case_no_m3.lyrdb -rd summary=$(CURDIR)/$(METAL_GAPS_OUT)/case_no_m3.txt; then \
	  echo "the metal gap check passed a layout without M3"; exit 1; fi

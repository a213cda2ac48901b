# Scan chains and the test simulations

BUILD ?= build/flow
SCAN_BUILD := build/scan
SCAN_CELLS := $(SCAN_BUILD)/asap7_cells.v
XRESET_RTL = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# stitching, a layout stage between placement and the clock tree
CTS_INPUT := stitch

# The top's chains 0 to 31 pass through the partitions, so the top reads the partition's chain order.
define stitch_rules
.PHONY: stitch-$(1)
stitch-$(1): $(BUILD)/$(1)/stitch.odb
$(BUILD)/$(1)/stitch.stamp: FORCE $(BUILD)/$(1)/place.odb $(2)
	$$(call stamp,$$@,$(BUILD)/$(1)/place.odb $(2) flow/stitch.tcl flow/stitch_order.tcl flow/settings/$(1).tcl $$(FLOW_COMMON) $$(SDC_$(1)))
$(BUILD)/$(1)/stitch.odb $(BUILD)/$(1)/stitch.v $(BUILD)/$(1)/chains.txt &: $(BUILD)/$(1)/stitch.stamp
	@echo "layout: $(1) stitch"
	@$$(call layout,$(1),$(BUILD)/$(1),stitch,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.sdc)
	@cat $(BUILD)/$(1)/stitch.time
endef
$(eval $(call stitch_rules,cxd_seg,))
$(eval $(call stitch_rules,cxd_top,$(BUILD)/cxd_seg/chains.txt))

# the kit's cell models under every threshold flavour's names, for the simulations
$(SCAN_CELLS): scripts/scan_shift_cells.tcl
	@mkdir -p $(dir $@)
	@tclsh $< $@

# Shift every chain of a stitched netlist and compare it with the chain order.
# $(call scan_shift,LEVEL,CHAIN_FILE,OUT_DIR,NETLISTS,OPTIONS)
define scan_shift
( tclsh scripts/scan_shift.tcl $(5) $(1) $(2) $(3) $(SCAN_CELLS) $(4) && { $(call simulate,$(3)/files.f,scan_shift_tb,$(3)/sim.log); } )
endef

.PHONY: check-scan check-scan-bad check-xreset check-xreset-bad

# The top's simulation holds the partitions' netlists too, so chains 0 to 31 are shifted end to end.
check-scan: $(SCAN_CELLS) $(foreach level,cxd_seg cxd_top,$(BUILD)/$(level)/stitch.v $(BUILD)/$(level)/chains.txt)
	@failed=""; \
	echo "check-scan: cxd_seg"; \
	$(call scan_shift,cxd_seg,$(BUILD)/cxd_seg/chains.txt,$(SCAN_BUILD)/cxd_seg,$(BUILD)/cxd_seg/stitch.v) \
		|| failed="$$failed cxd_seg"; \
	echo "check-scan: cxd_top"; \
	$(call scan_shift,cxd_top,$(BUILD)/cxd_top/chains.txt,$(SCAN_BUILD)/cxd_top,$(BUILD)/cxd_top/stitch.v $(BUILD)/cxd_seg/stitch.v) \
		|| failed="$$failed cxd_top"; \
	if [ -n "$$failed" ]; then echo "check-scan: FAIL in$$failed"; exit 1; fi; \
	echo "check-scan: PASS, every chain of both levels shifts as its chain order predicts"

# D0 keeps A0's chains, so the chain orders of A0 drive the shift through both levels' routed D0 netlists,
# spares and tie cells included.
.PHONY: check-scan-d0
check-scan-d0: $(SCAN_CELLS) $(foreach level,cxd_seg cxd_top,$(BUILD)/$(level)_d0/final.v $(BUILD)/$(level)/chains.txt)
	@failed=""; \
	echo "check-scan-d0: cxd_seg D0"; \
	$(call scan_shift,cxd_seg,$(BUILD)/cxd_seg/chains.txt,$(SCAN_BUILD)/cxd_seg_d0,$(BUILD)/cxd_seg_d0/final.v) \
		|| failed="$$failed cxd_seg"; \
	echo "check-scan-d0: cxd_top D0"; \
	$(call scan_shift,cxd_top,$(BUILD)/cxd_top/chains.txt,$(SCAN_BUILD)/cxd_top_d0,$(BUILD)/cxd_top_d0/final.v $(BUILD)/cxd_seg_d0/final.v) \
		|| failed="$$failed cxd_top"; \
	if [ -n "$$failed" ]; then echo "check-scan-d0: FAIL in$$failed"; exit 1; fi; \
	echo "check-scan-d0: PASS, every chain of both D0 levels shifts as its chain order predicts"

# E0 keeps D0's cells and chains and swaps flavours only, so the same shift runs through both E0 netlists.
.PHONY: check-scan-e0
check-scan-e0: $(SCAN_CELLS) $(foreach level,cxd_seg cxd_top,$(BUILD)/$(level)_e0/final.v $(BUILD)/$(level)/chains.txt)
	@failed=""; \
	echo "check-scan-e0: cxd_seg E0"; \
	$(call scan_shift,cxd_seg,$(BUILD)/cxd_seg/chains.txt,$(SCAN_BUILD)/cxd_seg_e0,$(BUILD)/cxd_seg_e0/final.v) \
		|| failed="$$failed cxd_seg"; \
	echo "check-scan-e0: cxd_top E0"; \
	$(call scan_shift,cxd_top,$(BUILD)/cxd_top/chains.txt,$(SCAN_BUILD)/cxd_top_e0,$(BUILD)/cxd_top_e0/final.v $(BUILD)/cxd_seg_e0/final.v) \
		|| failed="$$failed cxd_top"; \
	if [ -n "$$failed" ]; then echo "check-scan-e0: FAIL in$$failed"; exit 1; fi; \
	echo "check-scan-e0: PASS, every chain of both E0 levels shifts as its chain order predicts"

# F0 lays its top out again with chains of its own, around E0's partition, so the F0 top's chain order drives
# the shift through the routed F0 top and E0 partition netlists.
.PHONY: check-scan-f0
check-scan-f0: $(SCAN_CELLS) $(BUILD)/cxd_top_f0/final.v $(BUILD)/cxd_top_f0_base/chains.txt $(BUILD)/cxd_seg_e0/final.v
	@echo "check-scan-f0: cxd_top F0 with the E0 partition"
	@if $(call scan_shift,cxd_top,$(BUILD)/cxd_top_f0_base/chains.txt,$(SCAN_BUILD)/cxd_top_f0,$(BUILD)/cxd_top_f0/final.v $(BUILD)/cxd_seg_e0/final.v); then \
		echo "check-scan-f0: PASS, every chain of the F0 top and its partitions shifts as its chain order predicts"; \
	else \
		echo "check-scan-f0: FAIL in cxd_top"; exit 1; \
	fi

# The simulation must refuse the partition with the faults of tests/scan/faults.txt, in exactly the chains
# that they touch.
check-scan-bad: $(SCAN_CELLS) $(BUILD)/cxd_seg/stitch.v $(BUILD)/cxd_seg/chains.txt
	@echo "check-scan-bad: cxd_seg with the faults of tests/scan/faults.txt"
	@if $(call scan_shift,cxd_seg,$(BUILD)/cxd_seg/chains.txt,$(SCAN_BUILD)/bad,$(BUILD)/cxd_seg/stitch.v,-faults tests/scan/faults.txt); then \
		echo "check-scan-bad: FAIL, the simulation passed the faulty chains"; exit 1; \
	fi; \
	refused=$$(awk '/^ *[0-9]+ .*FAIL$$/ {print $$1}' $(SCAN_BUILD)/bad/sim.log | sort -n | xargs); \
	faulty=$$(awk '!/^#/ && NF {print $$2}' tests/scan/faults.txt | sort -n | xargs); \
	if [ -n "$$faulty" ] && [ "$$refused" = "$$faulty" ]; then \
		echo "check-scan-bad: PASS, the simulation refused chains $$refused, as it must"; \
	else \
		echo "check-scan-bad: FAIL, the simulation refused chains '$$refused', not the faulty '$$faulty'"; exit 1; \
	fi

# four-state simulation of the top's RTL, partitions included, from the resets of minimum length
check-xreset: $(SCAN_CELLS)
	@mkdir -p $(SCAN_BUILD)/xreset
	@printf '%s\n' $(SCAN_CELLS) sim/*.sv $(XRESET_RTL) scripts/reset_xcheck_tb.sv > $(SCAN_BUILD)/xreset/files.f
	@echo "check-xreset: cxd_top RTL from all unknown"
	@if $(call simulate,$(SCAN_BUILD)/xreset/files.f,reset_xcheck_tb,$(SCAN_BUILD)/xreset/sim.log); then \
		echo "check-xreset: PASS, every control output is known after its reset"; \
	else \
		echo "check-xreset: FAIL"; exit 1; \
	fi

# D0's function is C0's, so its four-state run takes C0's patched RTL.
.PHONY: check-xreset-d0
check-xreset-d0: $(SCAN_CELLS) $(C0_SOURCE)/patched.stamp
	@mkdir -p $(SCAN_BUILD)/xreset_d0
	@printf '%s\n' $(SCAN_CELLS) sim/*.sv $(C0_RTL) scripts/reset_xcheck_tb.sv > $(SCAN_BUILD)/xreset_d0/files.f
	@echo "check-xreset-d0: cxd_top C0 RTL from all unknown"
	@if $(call simulate,$(SCAN_BUILD)/xreset_d0/files.f,reset_xcheck_tb,$(SCAN_BUILD)/xreset_d0/sim.log); then \
		echo "check-xreset-d0: PASS, every control output is known after its reset"; \
	else \
		echo "check-xreset-d0: FAIL"; exit 1; \
	fi

.PHONY: check-xreset-f0
check-xreset-f0: $(SCAN_CELLS) $(F0_SOURCE)/patched.stamp
	@mkdir -p $(SCAN_BUILD)/xreset_f0
	@printf '%s\n' $(SCAN_CELLS) sim/*.sv $(F0_RTL) scripts/reset_xcheck_tb.sv > $(SCAN_BUILD)/xreset_f0/files.f
	@echo "check-xreset-f0: cxd_top F0 RTL from all unknown"
	@if $(call simulate,$(SCAN_BUILD)/xreset_f0/files.f,reset_xcheck_tb,$(SCAN_BUILD)/xreset_f0/sim.log); then \
		echo "check-xreset-f0: PASS, every control output is known after its reset"; \
	else \
		echo "check-xreset-f0: FAIL"; exit 1; \
	fi

# The same simulation must refuse a copy of the RTL in which the port hold after reset has no reset.
check-xreset-bad: $(SCAN_CELLS)
	@rm -rf $(SCAN_BUILD)/xreset_bad
	@mkdir -p $(SCAN_BUILD)/xreset_bad
	@cp -r rtl $(SCAN_BUILD)/xreset_bad/
	@echo "check-xreset-bad: cxd_top RTL with tests/scan/reset_hold_without_reset.patch"
	@patch -p1 -d $(SCAN_BUILD)/xreset_bad < tests/scan/reset_hold_without_reset.patch \
		|| { echo "check-xreset-bad: FAIL, the patch no longer applies"; exit 1; }
	@printf '%s\n' $(SCAN_CELLS) sim/*.sv $(addprefix $(SCAN_BUILD)/xreset_bad/,$(XRESET_RTL)) scripts/reset_xcheck_tb.sv \
		> $(SCAN_BUILD)/xreset_bad/files.f
	@if $(call simulate,$(SCAN_BUILD)/xreset_bad/files.f,reset_xcheck_tb,$(SCAN_BUILD)/xreset_bad/sim.log); then \
		echo "check-xreset-bad: FAIL, the simulation passed the RTL without the reset"; exit 1; \
	elif grep -q "control output is unknown after its reset" $(SCAN_BUILD)/xreset_bad/sim.log; then \
		echo "check-xreset-bad: PASS, the simulation refused the RTL without the reset, as it must"; \
	else \
		echo "check-xreset-bad: FAIL, the simulation did not run to its verdict"; exit 1; \
	fi

# E0's function and RTL are C0's, as D0's are, so its four-state run is D0's.
.PHONY: check-xreset-e0
check-xreset-e0: check-xreset-d0
	@echo "check-xreset-e0: PASS, E0 takes C0's RTL, whose four-state run check-xreset-d0 passed"

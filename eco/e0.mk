# E0 revision

# E0 swaps cells of D0's routed partition and top to a slower threshold flavour of the same footprint, and
# changes nothing else. Its function is C0's. The partition goes first, since the top's E0 times the
# partition's E0 views.
E0_SDC = $(call B0_SDC,$(1))
E0_INPUTS_cxd_top := $(BUILD)/cxd_seg_e0/views/cxd_seg.lef $(foreach corner,$(CORNERS),$(BUILD)/cxd_seg_e0/views/cxd_seg_$(corner).lib)
E0_LEAKAGE_TABLE := build/checks/leakage/flavour_table.tsv

# the swap stage on each level's D0 layout, then its figures at both corners
define eco_e0_rules
.PHONY: eco-$(1)_e0
eco-$(1)_e0: $(BUILD)/$(1)_e0/finish.odb
$(BUILD)/$(1)_e0/eco.stamp: FORCE $(BUILD)/$(1)_d0/finish.odb $(BUILD)/$(1)_d0/final.spef $(E0_INPUTS_$(1)) $(E0_LEAKAGE_TABLE)
	$$(call stamp,$$@,$(BUILD)/$(1)_d0/finish.odb $(BUILD)/$(1)_d0/final.spef $(E0_INPUTS_$(1)) $(E0_LEAKAGE_TABLE) \
		eco/e0.tcl eco/e0_figures.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(call E0_SDC,$(1)))
$(BUILD)/$(1)_e0/finish.odb: $(BUILD)/$(1)_e0/eco.stamp
	@echo "layout: $(1) E0 swaps"
	@FLOW_START=$(BUILD)/$(1)_d0 FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_e0/views FLOW_LEAKAGE_TABLE=$(E0_LEAKAGE_TABLE) \
		$$(call layout_script,$(1),$(BUILD)/$(1)_e0,eco/e0.tcl,eco,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.b0.sdc)
	@grep "^eco: " $(BUILD)/$(1)_e0/eco.log | tail -6
	@cat $(BUILD)/$(1)_e0/eco.time
	@FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_e0/views \
		$$(call layout_script,$(1),$(BUILD)/$(1)_e0,eco/e0_figures.tcl,figures,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.b0.sdc)
	@cat $(BUILD)/$(1)_e0/finish.figures
$(BUILD)/$(1)_e0/final.def $(BUILD)/$(1)_e0/final.v $(BUILD)/$(1)_e0/final.spef $(BUILD)/$(1)_e0/swaps.csv \
	$(BUILD)/$(1)_e0/masters.txt: $(BUILD)/$(1)_e0/finish.odb ;
endef
$(foreach level,$(LEVELS),$(eval $(call eco_e0_rules,$(level))))

# views of each E0 level, one session a corner
define views_e0_rules
VIEWS_$(1)_e0 := $(BUILD)/$(1)_e0/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)_e0/views/$(1)_$(corner).lib)
$(BUILD)/$(1)_e0/views.stamp: FORCE $(BUILD)/$(1)_e0/finish.odb $(E0_INPUTS_$(1))
	$$(call stamp,$$@,$(BUILD)/$(1)_e0/finish.odb $(E0_INPUTS_$(1)) flow/views.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(call E0_SDC,$(1)))
$$(VIEWS_$(1)_e0) &: $(BUILD)/$(1)_e0/views.stamp
	@for corner in $(CORNERS); do \
		echo "layout: $(1) E0 views $$$$corner"; \
		export FLOW_CORNER=$$$$corner; \
		FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_e0/views \
			$$(call layout,$(1),$(BUILD)/$(1)_e0,views,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.b0.sdc); \
		cat $(BUILD)/$(1)_e0/views.time; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call views_e0_rules,$(level))))

# GDS of each E0 level from the new masters, the top with the partition's E0
GDS_LEF_cxd_top_e0 := $(BUILD)/cxd_seg_e0/views/cxd_seg.lef
GDS_BLOCKS_cxd_top_e0 := $(BUILD)/cxd_seg_e0/final.gds
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level)_e0)))

# layout picture of each E0 level
define image_e0_rules
$(BUILD)/$(1)_e0/final.png: $(BUILD)/$(1)_e0/final.def flow/image.tcl $(BUILD)/cxd_seg_e0/views/cxd_seg.lef
	@mkdir -p $(BUILD)/xdg
	@FLOW_LEVEL=$(1) FLOW_LAYOUT=$(BUILD)/$(1)_e0/final.def FLOW_IMAGE=$$@ FLOW_PARTITION_LEF=$(BUILD)/cxd_seg_e0/views/cxd_seg.lef \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/xdg) \
		$(PIN) openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(BUILD)/$(1)_e0/image.log 2>&1 || \
		{ tail -5 $(BUILD)/$(1)_e0/image.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call image_e0_rules,$(level))))

.PHONY: e0 eco-e0
e0: $(foreach level,$(LEVELS),gds-$(level)_e0 $(BUILD)/$(level)_e0/final.png) $(VIEWS_cxd_seg_e0) $(VIEWS_cxd_top_e0)
eco-e0: $(foreach level,$(LEVELS),eco-$(level)_e0)

# Spare groups of each E0 level, which must stand as in D0 with the reach unchanged
SPARE_LEF_E0 = $(LEF_FILES) $(BUILD)/cxd_seg_e0/views/cxd_seg.lef
.PHONY: check-spares-e0 check-flavour-lef-e0
check-spares-e0: $(foreach level,$(LEVELS),$(BUILD)/$(level)_e0/final.def) $(BUILD)/cxd_seg_e0/views/cxd_seg.lef
	@mkdir -p build/checks/e0
	@status=0; \
	for level in $(LEVELS); do \
		case $$level in cxd_seg) groups=$(SPARE_GROUPS_cxd_seg);; *) groups=$(SPARE_GROUPS_cxd_top);; esac; \
		/usr/bin/python3 scripts/check_spares.py --lef $(SPARE_LEF_E0) --max-groups $$groups --spread 8 \
			--def $(BUILD)/$${level}_e0/final.def --figures build/checks/e0/spares.$$level.figures \
			> build/checks/e0/spares.$$level.log 2>&1 || status=1; \
		grep "^spares: \|^check: " build/checks/e0/spares.$$level.log | tail -4; \
	done; \
	if [ $$status = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status

# footprints of exactly the masters that the E0 stage used, from and to, at both levels
check-flavour-lef-e0: $(foreach level,$(LEVELS),$(BUILD)/$(level)_e0/masters.txt)
	@mkdir -p build/checks/e0
	@sort -u $^ > build/checks/e0/masters.txt
	@status=0; \
	/usr/bin/python3 scripts/check_flavour_lef.py --masters build/checks/e0/masters.txt $(LEAKAGE_LEF) \
		> build/checks/e0/flavour_lef.log 2>&1 || status=$$?; \
	grep "^lef: DIFF" build/checks/e0/flavour_lef.log | head -20; \
	tail -1 build/checks/e0/flavour_lef.log; \
	if [ $$status = 0 ]; then echo "$@: PASS $$(wc -l < build/checks/e0/masters.txt) masters"; \
	else echo "$@: FAIL, exit $$status"; fi; \
	exit $$status

# Flow's timer against sign-off, endpoint by endpoint at SS and FF. On D0 it gives the E0 stage's setup guard,
# and on E0 it shows that the difference stayed within that guard. It reads sign-off's reports of the revision
# and rebuilds nothing.
E0_GUARD_cxd_seg := 10
E0_GUARD_cxd_top := 15
# $(call timer_difference_rules,TARGET,REVISION_FOLDER,GUARDED)
define timer_difference_rules
.PHONY: $(1)
$(1): THREADS := 4
$(1):
	@mkdir -p build/checks/e0
	@status=0; \
	for level in $(LEVELS); do \
		for corner in SS FF; do \
			FLOW_CORNER=$$$$corner FLOW_BUILD=$(BUILD)/$$$${level}$(2) FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg$(2)/views \
			FLOW_SDC=constraints/$$$$level.func.b0.sdc FLOW_HOOKS=tools/layout_hooks.tcl \
			DIFFERENCE_SPEF=$(BUILD)/$$$${level}$(2)/final.spef \
			DIFFERENCE_SIGNOFF=build/signoff/$$$${level}$(2)/timing/func/$$$$corner/sta.tsv \
			DIFFERENCE_TABLE=build/checks/e0/difference$(2).$$$$level.$$$$corner.tsv \
				$$(call layout_check,$$$$level,scripts/timer_difference.tcl,$(BUILD)/$$$${level}$(2)/finish.odb) \
				> build/checks/e0/difference$(2).$$$$level.$$$$corner.log 2>&1 || \
				{ tail -3 build/checks/e0/difference$(2).$$$$level.$$$$corner.log; status=1; }; \
		done; \
		guard=$$$$(case $$$$level in cxd_seg) echo $(E0_GUARD_cxd_seg);; *) echo $(E0_GUARD_cxd_top);; esac); \
		echo "$$@: $$$$level, all endpoints"; \
		/usr/bin/python3 scripts/timer_difference.py --window 1e9 $(if $(3),--guard $$$$guard) \
			SS=build/checks/e0/difference$(2).$$$$level.SS.tsv FF=build/checks/e0/difference$(2).$$$$level.FF.tsv || status=1; \
		echo "$$@: $$$$level, endpoints within 100 ps of failing at sign-off"; \
		/usr/bin/python3 scripts/timer_difference.py --window 100 \
			SS=build/checks/e0/difference$(2).$$$$level.SS.tsv FF=build/checks/e0/difference$(2).$$$$level.FF.tsv || status=1; \
	done; \
	if [ $$$$status = 0 ]; then echo "$$@: PASS"; else echo "$$@: FAIL"; fi; exit $$$$status
endef
$(eval $(call timer_difference_rules,timer-difference,_d0,))
$(eval $(call timer_difference_rules,timer-difference-e0,_e0,guarded))

# The guard test must refuse D0's own partition against a guard of 5 ps, below its largest difference.
.PHONY: timer-difference-bad
timer-difference-bad:
	@test -s build/checks/e0/difference_d0.cxd_seg.SS.tsv || { echo "$@: FAIL, run make timer-difference first"; exit 1; }
	@if /usr/bin/python3 scripts/timer_difference.py --window 1e9 --guard 5 \
		SS=build/checks/e0/difference_d0.cxd_seg.SS.tsv > build/checks/e0/difference_bad.log 2>&1; then \
		tail -1 build/checks/e0/difference_bad.log; echo "$@: FAIL, the test passed a difference over its guard"; exit 1; \
	fi
	@tail -1 build/checks/e0/difference_bad.log
	@if grep -q "^difference: FAIL setup at SS" build/checks/e0/difference_bad.log; then \
		echo "$@: PASS, the test refused a difference over its guard, as it must"; \
	else \
		echo "$@: FAIL, the test stopped without naming the difference"; exit 1; \
	fi

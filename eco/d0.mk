# D0 revision

# D0 adds groups of spare cells in the empty sites of B0's routed partition and C0's routed top, and changes
# nothing else. Its function is C0's. The partition goes first, since the top's D0 times the partition's D0
# views.
D0_SDC = $(call B0_SDC,$(1))
D0_START_cxd_seg := $(BUILD)/cxd_seg_b0
D0_START_cxd_top := $(BUILD)/cxd_top_c0
D0_INPUTS_cxd_top := $(BUILD)/cxd_seg_d0/views/cxd_seg.lef $(foreach corner,$(CORNERS),$(BUILD)/cxd_seg_d0/views/cxd_seg_$(corner).lib)

# the spare stage on each level's start layout
define eco_d0_rules
.PHONY: eco-$(1)_d0
eco-$(1)_d0: $(BUILD)/$(1)_d0/finish.odb
$(BUILD)/$(1)_d0/eco.stamp: FORCE $(D0_START_$(1))/finish.odb $(D0_INPUTS_$(1))
	$$(call stamp,$$@,$(D0_START_$(1))/finish.odb $(D0_INPUTS_$(1)) eco/d0.tcl flow/settings/$(1).tcl $(FLOW_COMMON) \
		$(ECO_COMMON) $(call D0_SDC,$(1)))
$(BUILD)/$(1)_d0/finish.odb: $(BUILD)/$(1)_d0/eco.stamp
	@echo "layout: $(1) D0 spares"
	@FLOW_START=$(D0_START_$(1)) FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_d0/views \
		$$(call eco_script,$(1),$(BUILD)/$(1)_d0,eco/d0.tcl,eco,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.b0.sdc)
	@cat $(BUILD)/$(1)_d0/eco.time
$(BUILD)/$(1)_d0/final.def $(BUILD)/$(1)_d0/final.v $(BUILD)/$(1)_d0/final.spef $(BUILD)/$(1)_d0/spares.csv: \
	$(BUILD)/$(1)_d0/finish.odb ;
endef
$(foreach level,$(LEVELS),$(eval $(call eco_d0_rules,$(level))))

# views of each D0 level, one session a corner
define views_d0_rules
VIEWS_$(1)_d0 := $(BUILD)/$(1)_d0/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)_d0/views/$(1)_$(corner).lib)
$(BUILD)/$(1)_d0/views.stamp: FORCE $(BUILD)/$(1)_d0/finish.odb $(D0_INPUTS_$(1))
	$$(call stamp,$$@,$(BUILD)/$(1)_d0/finish.odb $(D0_INPUTS_$(1)) flow/views.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(call D0_SDC,$(1)))
$$(VIEWS_$(1)_d0) &: $(BUILD)/$(1)_d0/views.stamp
	@for corner in $(CORNERS); do \
		echo "layout: $(1) D0 views $$$$corner"; \
		export FLOW_CORNER=$$$$corner; \
		FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_d0/views \
			$$(call layout,$(1),$(BUILD)/$(1)_d0,views,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.b0.sdc); \
		cat $(BUILD)/$(1)_d0/views.time; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call views_d0_rules,$(level))))

# GDS of each D0 level, the top with the partition's D0
GDS_LEF_cxd_top_d0 := $(BUILD)/cxd_seg_d0/views/cxd_seg.lef
GDS_BLOCKS_cxd_top_d0 := $(BUILD)/cxd_seg_d0/final.gds
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level)_d0)))

.PHONY: d0 eco-d0
d0: gds-cxd_seg_d0 gds-cxd_top_d0 $(VIEWS_cxd_seg_d0) $(VIEWS_cxd_top_d0)
eco-d0: $(foreach level,$(LEVELS),eco-$(level)_d0)

# Spare groups, mix, tie nets and reach of each D0 level, against the plan's budget of groups
SPARE_GROUPS_cxd_seg := 84
SPARE_GROUPS_cxd_top := 160
SPARE_LEF = $(LEF_FILES) $(BUILD)/cxd_seg_d0/views/cxd_seg.lef
.PHONY: check-spares check-spares-bad
check-spares: $(foreach level,$(LEVELS),$(BUILD)/$(level)_d0/final.def) $(BUILD)/cxd_seg_d0/views/cxd_seg.lef
	@mkdir -p build/checks/d0
	@status=0; \
	for level in $(LEVELS); do \
		case $$level in cxd_seg) groups=$(SPARE_GROUPS_cxd_seg);; *) groups=$(SPARE_GROUPS_cxd_top);; esac; \
		/usr/bin/python3 scripts/check_spares.py --lef $(SPARE_LEF) --max-groups $$groups --spread 8 \
			--def $(BUILD)/$${level}_d0/final.def --figures build/checks/d0/spares.$$level.figures \
			> build/checks/d0/spares.$$level.log 2>&1 || status=1; \
		grep "^spares: \|^check: " build/checks/d0/spares.$$level.log | tail -4; \
	done; \
	if [ $$status = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status

# The check must refuse the D0 partition with the group nearest the core's centre taken out.
check-spares-bad: $(BUILD)/cxd_seg_d0/final.def $(BUILD)/cxd_seg_d0/views/cxd_seg.lef
	@mkdir -p build/checks/d0
	@/usr/bin/python3 tests/checks/spares_bad.py $(BUILD)/cxd_seg_d0/final.def build/checks/d0/spares_bad.def || \
		{ echo "$@: FAIL, no complete group to take out"; exit 1; }
	@if /usr/bin/python3 scripts/check_spares.py --lef $(SPARE_LEF) --max-groups $(SPARE_GROUPS_cxd_seg) --spread 8 \
		--def build/checks/d0/spares_bad.def > build/checks/d0/spares_bad.log 2>&1; then \
		tail -3 build/checks/d0/spares_bad.log; echo "$@: FAIL, the check passed a layout with a group taken out"; exit 1; \
	fi; \
	grep "^spares: \|^check: " build/checks/d0/spares_bad.log | tail -3; \
	if grep -q "^check: FAIL .*logic cells\? beyond" build/checks/d0/spares_bad.log; then \
		echo "$@: PASS, the check refused the layout with a group taken out, as it must"; \
	else \
		echo "$@: FAIL, the check stopped without naming the distance"; exit 1; \
	fi

# Share of a C0-sized fix that the D0 top's spares could take, and the spare delays behind the reach. It is a
# report, and reads the layouts as they stand without rebuilding them.
SHARE_DIR := build/checks/d0
.PHONY: spare-share
spare-share: THREADS := 4
spare-share:
	@mkdir -p $(SHARE_DIR)
	@rm -f $(SHARE_DIR)/spare_share.txt $(SHARE_DIR)/c0_cells.txt
	@$(call check_session,$(SHARE_DIR)/spare_share.timer.log,share,FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_b0/views \
		SHARE_START_DEF=$(BUILD)/cxd_top_b0/final.def SHARE_CELLS=$(SHARE_DIR)/c0_cells.txt \
		CHECK_SDC=constraints/cxd_top.func.b0.sdc \
		$(call layout_check,cxd_top,scripts/spare_share.tcl,$(BUILD)/cxd_top_c0/final.def)) || \
		{ tail -5 $(SHARE_DIR)/spare_share.timer.log; echo "$@: FAIL, C0's cells not timed"; exit 1; }
	@/usr/bin/python3 scripts/spare_share.py --cells $(SHARE_DIR)/c0_cells.txt --def $(BUILD)/cxd_top_d0/final.def \
		--lef $(SPARE_LEF) --out $(SHARE_DIR)/spare_share.txt || { echo "$@: FAIL"; exit 1; }
	@cat $(SHARE_DIR)/spare_share.txt

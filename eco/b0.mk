# B0 stepping

# The hold and transition ECO runs on each level's routed A0 layout and writes the level's B0 folder beside
# the A0 one, with the same file names. The partition goes first, since the top's ECO times its B0 views.
B0_SDC = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/asap7_margins.sdc \
	constraints/$(1).func.b0.sdc constraints/$(1).shift.b0.sdc constraints/asap7_b0.sdc
B0_INPUTS_cxd_top := $(BUILD)/cxd_seg_b0/views/cxd_seg.lef $(foreach corner,$(CORNERS),$(BUILD)/cxd_seg_b0/views/cxd_seg_$(corner).lib)

.PHONY: b0 eco
b0: gds-cxd_seg_b0 gds-cxd_top_b0
eco: $(foreach level,$(LEVELS),eco-$(level))

define eco_rules
.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)_b0/finish.odb
$(BUILD)/$(1)_b0/eco.stamp: FORCE $(BUILD)/$(1)/finish.odb $(B0_INPUTS_$(1))
	$$(call stamp,$$@,$(BUILD)/$(1)/finish.odb $(B0_INPUTS_$(1)) eco/b0.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(call B0_SDC,$(1)))
$(BUILD)/$(1)_b0/finish.odb: $(BUILD)/$(1)_b0/eco.stamp
	@echo "layout: $(1) B0 ECO"
	@FLOW_START=$(BUILD)/$(1) FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_b0/views $$(call layout_script,$(1),$(BUILD)/$(1)_b0,eco/b0.tcl,eco,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.b0.sdc)
	@cat $(BUILD)/$(1)_b0/eco.time
$(BUILD)/$(1)_b0/final.def $(BUILD)/$(1)_b0/final.v $(BUILD)/$(1)_b0/final.spef: $(BUILD)/$(1)_b0/finish.odb ;
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# views of each B0 level, one session a corner, as for A0
# $(call views_b0_rules,LEVEL)
define views_b0_rules
VIEWS_$(1)_b0 := $(BUILD)/$(1)_b0/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)_b0/views/$(1)_$(corner).lib)
$(BUILD)/$(1)_b0/views.stamp: FORCE $(BUILD)/$(1)_b0/finish.odb $(B0_INPUTS_$(1))
	$$(call stamp,$$@,$(BUILD)/$(1)_b0/finish.odb $(B0_INPUTS_$(1)) flow/views.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(call B0_SDC,$(1)))
$$(VIEWS_$(1)_b0) &: $(BUILD)/$(1)_b0/views.stamp
	@for corner in $(CORNERS); do \
		echo "layout: $(1) B0 views $$$$corner"; \
		export FLOW_CORNER=$$$$corner; \
		FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_b0/views \
			$$(call layout,$(1),$(BUILD)/$(1)_b0,views,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.b0.sdc); \
		cat $(BUILD)/$(1)_b0/views.time; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call views_b0_rules,$(level))))

# GDS of each B0 level
GDS_LEF_cxd_top_b0 := $(BUILD)/cxd_seg_b0/views/cxd_seg.lef
GDS_BLOCKS_cxd_top_b0 := $(BUILD)/cxd_seg_b0/final.gds
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level)_b0)))

# Beryl-CXD build

include tools/tools.mk

LEVELS := cxd_seg cxd_top
BUILD := build/flow
STAGES := floorplan taps grid scan place
RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/asap7.tcl tools/tools.mk
SDC_cxd_seg := constraints/cxd_seg.func.sdc constraints/asap7_margins.sdc
SDC_cxd_top := constraints/cxd_top.func.sdc constraints/asap7_margins.sdc
CORNERS := SS TT FF
PARTITION_VIEWS := $(BUILD)/cxd_seg/views/cxd_seg.lef $(foreach corner,$(CORNERS),$(BUILD)/cxd_seg/views/cxd_seg_$(corner).lib)
INPUTS_cxd_top := $(PARTITION_VIEWS)

.PHONY: flow synth floorplan place views early check clean FORCE
.DELETE_ON_ERROR:

flow: place views check early

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
views: views-cxd_seg
early: $(foreach level,$(LEVELS),early-$(level))
check: $(foreach level,$(LEVELS),check-floorplan-$(level)) check-floorplan-bad

# Rewrite a stamp only when the content of its inputs changes, so that a stage is redone for new content and
# never for a new date alone.
# $(call stamp,STAMP,INPUT_FILES)
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# synthesis
define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/netlist.v
$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call stamp,$$@,tools/synth.tcl $(FLOW_COMMON) $(SDC_$(1)) $(RTL))
$(BUILD)/$(1)/netlist.v: $(BUILD)/$(1)/synth.stamp
	@echo "synthesis: $(1)"
	@$$(call synthesize,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,$(RTL))
	@cat $(BUILD)/$(1)/synth.time
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# layout stages, each from the database of the one before
# $(call stage_rules,LEVEL,STAGE,INPUT_FILES)
define stage_rules
.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
$(BUILD)/$(1)/$(2).stamp: FORCE $(3)
	$$(call stamp,$$@,$(3) flow/$(2).tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(SDC_$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "layout: $(1) $(2)"
	@$$(call layout,$(1),$(BUILD)/$(1),$(2),$(BUILD)/$(1)/netlist.v,constraints/$(1).func.sdc)
	@cat $(BUILD)/$(1)/$(2).time
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/netlist.v $(INPUTS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),taps,$(BUILD)/$(level)/floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),grid,$(BUILD)/$(level)/taps.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),scan,$(BUILD)/$(level)/grid.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,$(BUILD)/$(level)/scan.odb)))

# Partition views for the top: the abstract LEF and the placed partition's timing, one session a corner,
# since a session with several corners gives every view the slow clock-to-output.
.PHONY: views-cxd_seg
views-cxd_seg: $(PARTITION_VIEWS)
$(BUILD)/cxd_seg/views.stamp: FORCE $(BUILD)/cxd_seg/place.odb
	$(call stamp,$@,$(BUILD)/cxd_seg/place.odb flow/views.tcl flow/settings/cxd_seg.tcl $(FLOW_COMMON) $(SDC_cxd_seg))
$(PARTITION_VIEWS) &: $(BUILD)/cxd_seg/views.stamp
	@for corner in $(CORNERS); do \
		echo "layout: cxd_seg views $$corner"; \
		export FLOW_CORNER=$$corner; \
		$(call layout,cxd_seg,$(BUILD)/cxd_seg,views,$(BUILD)/cxd_seg/netlist.v,constraints/cxd_seg.func.sdc); \
		cat $(BUILD)/cxd_seg/views.time; \
	done

# Sign-off's early checks on each placed level. Until signoff/NAME.toml exists a draft in the build folder
# stands in for it.
define early_rules
.PHONY: early-$(1)
early-$(1): $(BUILD)/$(1)/place.odb
	signoff run $$(firstword $$(wildcard signoff/$(1).toml) $(BUILD)/$(1).toml) --early $(BUILD)/$(1)/place.def
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# floorplan and scan targets of the placed levels
define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	$$(call layout_check,$(1),scripts/check_floorplan.tcl,$(BUILD)/$(1)/place.odb)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# The check must refuse a partition with a turned SRAM, a missing SRAM, pins off the spine edge and plain flops.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@if $(call layout_check,cxd_seg,scripts/check_floorplan.tcl,tests/cases/floorplan_bad.def); then \
		echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
		echo "check-floorplan-bad: the check refused the bad floorplan, as it must"; \
	fi

.PHONY: ci
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/cxd_seg $(BUILD)/cxd_top

FORCE:

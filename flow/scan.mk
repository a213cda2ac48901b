# Scan chains and the test simulations

BUILD ?= build/flow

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

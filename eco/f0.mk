# F0 revision

# F0 corrects three functional faults of the top: a wide pulse split by the merge, the AXI slave's hang on a
# write whose W came with a read's AR, and a CNT_MERGED clear that meets a close. Its RTL, model and cases are
# C0's copy with eco/f0.patch applied, under build/f0. The merge needs more state than a functional ECO can
# add, so the top is laid out again from that RTL by the flow's own stages, under B0's constraints from the
# start, around E0's partition, whose RTL is unchanged. A port ECO on the routed layout, B0's with a further
# ask on the east inputs, gives F0.
F0_RTL := $(patsubst rtl/%,$(F0_SOURCE)/rtl/%,$(RTL))
F0_BASE := $(BUILD)/cxd_top_f0_base
F0_TOP := $(BUILD)/cxd_top_f0
F0_PARTITION := $(BUILD)/cxd_seg_e0
F0_INPUTS := $(F0_PARTITION)/views/cxd_seg.lef $(foreach corner,$(CORNERS),$(F0_PARTITION)/views/cxd_seg_$(corner).lib)
F0_SDC := $(call B0_SDC,cxd_top)

# copy C0's sources and apply the patch
# The sign-off configuration of F0 reads design.json with its RTL and cases taken from the copy, and its bench
# adds the run that counts a pattern once the timestamp is past 2^14.
$(F0_SOURCE)/patched.stamp: $(C0_SOURCE)/patched.stamp eco/f0.patch eco/f0.mk
	@echo "f0: applying eco/f0.patch to a copy of C0's sources in $(F0_SOURCE)"
	@rm -rf $(F0_SOURCE)/rtl $(F0_SOURCE)/model $(F0_SOURCE)/tests
	@mkdir -p $(F0_SOURCE)
	@cp -r $(C0_SOURCE)/rtl $(C0_SOURCE)/model $(C0_SOURCE)/tests $(F0_SOURCE)/
	@patch -p1 -s -d $(F0_SOURCE) < eco/f0.patch
	@/usr/bin/python3 -c 'import json; d = json.load(open("design.json")); \
		d["files"] = [f.replace("rtl/", "$(F0_SOURCE)/rtl/", 1) for f in d["files"]]; \
		d["bench"]["data"] = ["$(F0_SOURCE)/tests/cases"]; \
		d["bench"]["plusargs"].append("+test=late_start"); \
		json.dump(d, open("$(F0_SOURCE)/design.json", "w"), indent=1)'
	@touch $@
$(F0_RTL) $(F0_SOURCE)/design.json: $(F0_SOURCE)/patched.stamp ;

# synthesis of the patched top
$(F0_BASE)/synth.stamp: FORCE $(F0_SOURCE)/patched.stamp
	$(call stamp,$@,tools/synth.tcl $(FLOW_COMMON) $(SDC_cxd_top) $(F0_RTL))
$(F0_BASE)/netlist.v: $(F0_BASE)/synth.stamp
	@echo "synthesis: cxd_top F0"
	@$(call synthesize,cxd_top,$(F0_BASE),constraints/cxd_top.func.sdc,$(F0_RTL))
	@cat $(F0_BASE)/synth.time

# layout stages, each from the database of the one before, with E0's partition views
# $(call f0_stage_rules,STAGE,PREVIOUS_STAGE,OTHER_INPUTS)
define f0_stage_rules
$(F0_BASE)/$(1).stamp: FORCE $(if $(2),$(F0_BASE)/$(2).odb) $(3)
	$$(call stamp,$$@,$(if $(2),$(F0_BASE)/$(2).odb) $(3) flow/$(1).tcl flow/settings/cxd_top.tcl $(FLOW_COMMON) $(F0_SDC))
$(F0_BASE)/$(1).odb: $(F0_BASE)/$(1).stamp
	@echo "layout: cxd_top F0 $(1)"
	@FLOW_PREVIOUS=$(2) FLOW_PARTITION_VIEWS=$(F0_PARTITION)/views \
		$$(call layout,cxd_top,$(F0_BASE),$(1),$(F0_BASE)/netlist.v,constraints/cxd_top.func.b0.sdc)
	@cat $(F0_BASE)/$(1).time
endef

# The floorplan keeps every signal pin of E0's top, so that the chip's routing to the block stands.
F0_PIN_SOURCE := $(BUILD)/cxd_top_e0/final.def
$(F0_BASE)/floorplan.stamp: FORCE $(F0_BASE)/netlist.v $(F0_INPUTS) $(F0_PIN_SOURCE)
	$(call stamp,$@,$(F0_BASE)/netlist.v $(F0_INPUTS) $(F0_PIN_SOURCE) flow/floorplan.tcl flow/keep_pins.tcl \
		flow/settings/cxd_top.tcl $(FLOW_COMMON) $(F0_SDC))
$(F0_BASE)/floorplan.odb: $(F0_BASE)/floorplan.stamp
	@echo "layout: cxd_top F0 floorplan"
	@FLOW_PARTITION_VIEWS=$(F0_PARTITION)/views \
		$(call layout,cxd_top,$(F0_BASE),floorplan,$(F0_BASE)/netlist.v,constraints/cxd_top.func.b0.sdc)
	@cat $(F0_BASE)/floorplan.time
	@FLOW_PARTITION_VIEWS=$(F0_PARTITION)/views FLOW_PIN_SOURCE=$(F0_PIN_SOURCE) \
		$(call layout_script,cxd_top,$(F0_BASE),flow/keep_pins.tcl,keep_pins,$(F0_BASE)/netlist.v,constraints/cxd_top.func.b0.sdc)
	@grep "^floorplan: .* pins kept" $(F0_BASE)/keep_pins.log
$(eval $(call f0_stage_rules,taps,floorplan))
$(eval $(call f0_stage_rules,grid,taps))
$(eval $(call f0_stage_rules,scan,grid))
$(eval $(call f0_stage_rules,place,scan))
$(eval $(call f0_stage_rules,stitch,place,$(BUILD)/cxd_seg/chains.txt flow/stitch_order.tcl))
$(eval $(call f0_stage_rules,cts,stitch))
$(eval $(call f0_stage_rules,route,cts))
$(eval $(call f0_stage_rules,finish,route))
$(F0_BASE)/stitch.v $(F0_BASE)/chains.txt: $(F0_BASE)/stitch.odb ;

# the port ECO on the routed layout
# The flow closes the port paths against the top's own mean clock arrival, while flat timing reads them
# against that of the whole block, as at A0, so the ECO asks the hold of the top's core_clk outputs and the
# setup from the east inputs further.
$(F0_TOP)/eco.stamp: FORCE $(F0_BASE)/finish.odb $(F0_INPUTS)
	$(call stamp,$@,$(F0_BASE)/finish.odb $(F0_INPUTS) eco/f0.tcl flow/settings/cxd_top.tcl $(FLOW_COMMON) $(F0_SDC))
$(F0_TOP)/finish.odb: $(F0_TOP)/eco.stamp
	@echo "layout: cxd_top F0 ECO"
	@FLOW_START=$(F0_BASE) FLOW_PARTITION_VIEWS=$(F0_PARTITION)/views \
		$(call layout_script,cxd_top,$(F0_TOP),eco/f0.tcl,eco,$(F0_BASE)/netlist.v,constraints/cxd_top.func.b0.sdc)
	@cat $(F0_TOP)/eco.time
$(F0_TOP)/final.def $(F0_TOP)/final.v $(F0_TOP)/final.spef: $(F0_TOP)/finish.odb ;

# views of the F0 top, one session a corner
VIEWS_cxd_top_f0 := $(F0_TOP)/views/cxd_top.lef $(foreach corner,$(CORNERS),$(F0_TOP)/views/cxd_top_$(corner).lib)
$(F0_TOP)/views.stamp: FORCE $(F0_TOP)/finish.odb $(F0_INPUTS)
	$(call stamp,$@,$(F0_TOP)/finish.odb $(F0_INPUTS) flow/views.tcl flow/settings/cxd_top.tcl $(FLOW_COMMON) $(F0_SDC))
$(VIEWS_cxd_top_f0) &: $(F0_TOP)/views.stamp
	@for corner in $(CORNERS); do \
		echo "layout: cxd_top F0 views $$corner"; \
		export FLOW_CORNER=$$corner; \
		FLOW_PARTITION_VIEWS=$(F0_PARTITION)/views \
			$(call layout,cxd_top,$(F0_TOP),views,$(F0_BASE)/netlist.v,constraints/cxd_top.func.b0.sdc); \
		cat $(F0_TOP)/views.time; \
	done

# GDS of the F0 top with E0's partition
GDS_LEF_cxd_top_f0 := $(F0_PARTITION)/views/cxd_seg.lef
GDS_BLOCKS_cxd_top_f0 := $(F0_PARTITION)/final.gds
$(eval $(call gds_rules,cxd_top_f0))

# layout picture of the F0 top
$(F0_TOP)/final.png: $(F0_TOP)/final.def flow/image.tcl $(F0_PARTITION)/views/cxd_seg.lef
	@mkdir -p $(BUILD)/xdg
	@FLOW_LEVEL=cxd_top FLOW_LAYOUT=$(F0_TOP)/final.def FLOW_IMAGE=$@ FLOW_PARTITION_LEF=$(F0_PARTITION)/views/cxd_seg.lef \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/xdg) \
		$(PIN) openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(F0_TOP)/image.log 2>&1 || \
		{ tail -5 $(F0_TOP)/image.log; exit 1; }

# F0 keeps E0's partition, so its partition folder is E0's under the F0 name, for the checks that take both
# levels of a revision.
$(BUILD)/cxd_seg_f0:
	@ln -sfn cxd_seg_e0 $@

.PHONY: f0 f0-source synth-cxd_top_f0 route-cxd_top_f0 eco-cxd_top_f0 early-cxd_top_f0 images-f0
f0: gds-cxd_top_f0 $(F0_TOP)/final.png $(VIEWS_cxd_top_f0) | $(BUILD)/cxd_seg_f0
f0-source: $(F0_SOURCE)/patched.stamp
synth-cxd_top_f0: $(F0_BASE)/netlist.v
route-cxd_top_f0: $(F0_BASE)/finish.odb
eco-cxd_top_f0: $(F0_TOP)/finish.odb

# sign-off's early checks on the placed F0 top
early-cxd_top_f0: $(F0_BASE)/place.odb $(F0_SOURCE)/patched.stamp
	signoff run signoff/cxd_top_f0.toml --early $(F0_BASE)/place.def

# The model's self-test with the F0 rules, which also regenerates every case's outputs in the copy.
.PHONY: test-model-f0
test-model-f0: $(F0_SOURCE)/patched.stamp
	@/usr/bin/python3 $(F0_SOURCE)/tests/model/test_model.py

# The classifier unit test on F0's RTL, whose slot fields are 8 bits wide
.PHONY: test-classify-f0
test-classify-f0: $(F0_SOURCE)/patched.stamp
	@mkdir -p build/tests
	@printf '%s\n' $(call CLASSIFY_TEST_FILES,$(F0_SOURCE)/rtl) > build/tests/classify_f0.f
	@$(call simulate_test,build/tests/classify_f0.f,classify_tb,build/tests/classify_f0.log,+test=all)

# Unit tests of the three faults that F0 corrects: each must pass on F0's RTL, and fails on C0's, which D0
# and E0 share and signoff/pending lists.
MERGE_ORDER_FILES = $(1)/cxd_pkg.sv $(1)/top_boundary_fifo.sv $(1)/top_merge.sv tb/merge_order_tb.sv
AXI_ORDER_FILES = $(SCAN_CELLS) $(1)/cxd_pkg.sv $(1)/top_counter.sv $(1)/cxd_clock_gate.sv $(1)/cxd_reset_sync.sv \
	$(1)/top_reset_hold.sv $(1)/top_axi_slave.sv $(1)/top_regs.sv tb/axi_order_tb.sv
MERGED_CLEAR_FILES = $(SCAN_CELLS) $(1)/cxd_pkg.sv $(1)/top_counter.sv $(1)/cxd_clock_gate.sv $(1)/cxd_reset_sync.sv \
	$(1)/top_reset_hold.sv $(1)/top_axi_slave.sv $(1)/top_regs.sv $(1)/top_boundary_fifo.sv $(1)/top_merge.sv \
	$(1)/cxd_ram_256x64.sv $(1)/cxd_ram_256x32.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv $(1)/top_pri.sv \
	tb/merged_clear_tb.sv

.PHONY: test-merge-order test-merge-order-c0 test-axi-order test-axi-order-c0 test-merged-clear test-merged-clear-c0
test-merge-order: $(F0_SOURCE)/patched.stamp
	$(call wrap_test,merge_order,MERGE_ORDER_FILES,merge_order_tb,$(F0_SOURCE)/rtl,f0)
test-merge-order-c0: $(C0_SOURCE)/patched.stamp
	$(call wrap_test,merge_order,MERGE_ORDER_FILES,merge_order_tb,$(C0_SOURCE)/rtl,c0)
test-axi-order: $(F0_SOURCE)/patched.stamp $(SCAN_CELLS)
	$(call wrap_test,axi_order,AXI_ORDER_FILES,axi_order_tb,$(F0_SOURCE)/rtl,f0)
test-axi-order-c0: $(C0_SOURCE)/patched.stamp $(SCAN_CELLS)
	$(call wrap_test,axi_order,AXI_ORDER_FILES,axi_order_tb,$(C0_SOURCE)/rtl,c0)
test-merged-clear: $(F0_SOURCE)/patched.stamp $(SCAN_CELLS)
	$(call wrap_test,merged_clear,MERGED_CLEAR_FILES,merged_clear_tb,$(F0_SOURCE)/rtl,f0)
test-merged-clear-c0: $(C0_SOURCE)/patched.stamp $(SCAN_CELLS)
	$(call wrap_test,merged_clear,MERGED_CLEAR_FILES,merged_clear_tb,$(C0_SOURCE)/rtl,c0)

# C0's two wrap tests on F0's RTL, whose interval search and counter F0 changes around a clear
.PHONY: test-histogram-wrap-f0 test-merged-count-f0
test-histogram-wrap-f0: $(F0_SOURCE)/patched.stamp
	$(call wrap_test,histogram_wrap,HISTOGRAM_WRAP_FILES,histogram_wrap_tb,$(F0_SOURCE)/rtl,f0)
test-merged-count-f0: $(F0_SOURCE)/patched.stamp $(SCAN_CELLS)
	$(call wrap_test,merged_count,MERGED_COUNT_FILES,merged_count_tb,$(F0_SOURCE)/rtl,f0)

# the F0 top's picture for the documents
images-f0: doc/images/cxd_top_f0.png
doc/images/cxd_top_f0.png: $(F0_TOP)/final.png
	@mkdir -p doc/images
	@cp $< $@

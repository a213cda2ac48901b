# Beryl-CXD build

include tools/tools.mk
include tools/eco.mk

LEVELS := cxd_seg cxd_top
BUILD := build/flow
C0_SOURCE := build/c0
F0_SOURCE := build/f0
STAGES := floorplan taps grid scan place cts route finish
RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/asap7.tcl tools/tools.mk tools/layout_hooks.tcl
SDC_cxd_seg := constraints/cxd_seg.func.sdc constraints/asap7_margins.sdc
SDC_cxd_top := constraints/cxd_top.func.sdc constraints/asap7_margins.sdc
CORNERS := SS TT FF
VIEWS_cxd_seg := $(BUILD)/cxd_seg/views/cxd_seg.lef $(foreach corner,$(CORNERS),$(BUILD)/cxd_seg/views/cxd_seg_$(corner).lib)
VIEWS_cxd_top := $(BUILD)/cxd_top/views/cxd_top.lef $(foreach corner,$(CORNERS),$(BUILD)/cxd_top/views/cxd_top_$(corner).lib)
INPUTS_cxd_top := $(VIEWS_cxd_seg)

.PHONY: flow synth floorplan place cts route finish gds images views early check signoff clean FORCE
.DELETE_ON_ERROR:

flow: gds check early

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
finish: $(foreach level,$(LEVELS),finish-$(level))
views: $(foreach level,$(LEVELS),views-$(level))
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
# $(call stage_rules,LEVEL,STAGE,PREVIOUS_STAGE,OTHER_INPUTS)
define stage_rules
.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
$(BUILD)/$(1)/$(2).stamp: FORCE $(if $(3),$(BUILD)/$(1)/$(3).odb) $(4)
	$$(call stamp,$$@,$(if $(3),$(BUILD)/$(1)/$(3).odb) $(4) flow/$(2).tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(SDC_$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "layout: $(1) $(2)"
	@FLOW_PREVIOUS=$(3) $$(call layout,$(1),$(BUILD)/$(1),$(2),$(BUILD)/$(1)/netlist.v,constraints/$(1).func.sdc)
	@cat $(BUILD)/$(1)/$(2).time
endef

# The scan stitch stage, where there is one, goes between placement and the clock tree and sets CTS_INPUT.
CTS_INPUT := place
-include flow/scan.mk
-include scripts/checks.mk
-include tools/equiv.mk

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,,$(BUILD)/$(level)/netlist.v $(INPUTS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),taps,floorplan)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),grid,taps)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),scan,grid)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,scan)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,$(CTS_INPUT))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,cts)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),finish,route)))

# The finish stage also leaves the DEF and netlist that sign-off reads.
$(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def): $(BUILD)/%/final.def: $(BUILD)/%/finish.odb ;

# Views of each level: the routed layout's abstract LEF and its timing, one session a corner, since a session
# with several corners gives every view the slow clock-to-output. The top uses the partition's, and both
# are handed off.

define views_rules
.PHONY: views-$(1)
views-$(1): $(VIEWS_$(1))
$(BUILD)/$(1)/views.stamp: FORCE $(BUILD)/$(1)/finish.odb
	$$(call stamp,$$@,$(BUILD)/$(1)/finish.odb flow/views.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(SDC_$(1)))
$(VIEWS_$(1)) &: $(BUILD)/$(1)/views.stamp
	@for corner in $(CORNERS); do \
		echo "layout: $(1) views $$$$corner"; \
		export FLOW_CORNER=$$$$corner; \
		$$(call layout,$(1),$(BUILD)/$(1),views,$(BUILD)/$(1)/netlist.v,constraints/$(1).func.sdc); \
		cat $(BUILD)/$(1)/views.time; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# GDS of each level, merged by KLayout from the routed DEF and the cells' layouts, with the partition's GDS
# in the top's. The SRAMs have no layout in the kit.
PLATFORM := $(FLOW_HOME)/platforms/asap7
VTS := L R SL
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM)/lef/$(ram).lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEF_cxd_top := $(BUILD)/cxd_seg/views/cxd_seg.lef
GDS_BLOCKS_cxd_top := $(BUILD)/cxd_seg/final.gds

define gds_rules
.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/final.gds
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/finish.odb flow/merge_gds.py $(GDS_LEF_$(1)) $(GDS_BLOCKS_$(1))
	@echo "gds: $(1)"
	@$(PIN) $(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/$(1)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(LEF_FILES) $(GDS_LEF_$(1)) --cells $(CELL_GDS) --blocks $(GDS_BLOCKS_$(1)) \
		--allow-empty '^fakeram' --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { cat $(BUILD)/$(1)/gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))
gds: $(foreach level,$(LEVELS),gds-$(level))

include eco/b0.mk
include eco/c0.mk
include eco/d0.mk
include eco/e0.mk
include eco/f0.mk
include scripts/leakage.mk

# Hand-off of each revision and level: GDS, LEF, Liberty by corner, netlist, parasitics, constraints by mode
# and pin order. The kit has one set of extraction rules, so one SPEF serves every corner.
HANDOFF := build/handoff
HANDOFF_SDC_A0 = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/asap7_margins.sdc
HANDOFF_SDC_B0 = $(HANDOFF_SDC_A0) constraints/$(1).func.b0.sdc constraints/$(1).shift.b0.sdc constraints/asap7_b0.sdc
HANDOFF_SDC_C0 = $(HANDOFF_SDC_B0)
HANDOFF_SDC_D0 = $(HANDOFF_SDC_B0)
HANDOFF_SDC_E0 = $(HANDOFF_SDC_B0)
# C0 is B0's partition under the C0 top.
HANDOFF_FOLDER_A0 = $(1)
HANDOFF_FOLDER_B0 = $(1)_b0
HANDOFF_FOLDER_C0 = $(if $(filter cxd_seg,$(1)),cxd_seg_b0,cxd_top_c0)
HANDOFF_FOLDER_D0 = $(1)_d0
HANDOFF_FOLDER_E0 = $(1)_e0
# F0 is E0's partition under the F0 top.
HANDOFF_SDC_F0 = $(HANDOFF_SDC_B0)
HANDOFF_FOLDER_F0 = $(if $(filter cxd_seg,$(1)),cxd_seg_e0,cxd_top_f0)
.PHONY: handoff
handoff: gds b0 c0 d0 e0 f0 $(VIEWS_cxd_seg) $(VIEWS_cxd_top) $(VIEWS_cxd_seg_b0) $(VIEWS_cxd_top_b0) $(VIEWS_cxd_top_c0) \
	$(VIEWS_cxd_seg_d0) $(VIEWS_cxd_top_d0) $(VIEWS_cxd_seg_e0) $(VIEWS_cxd_top_e0) $(VIEWS_cxd_top_f0)
	@$(foreach revision,A0 B0 C0 D0 E0 F0,$(foreach level,$(LEVELS), \
		source=$(BUILD)/$(call HANDOFF_FOLDER_$(revision),$(level)); out=$(HANDOFF)/$(revision)/$(level); \
		rm -rf $$out; mkdir -p $$out; \
		cp $$source/final.gds $$source/final.v $$source/final.spef $$out/ || exit 1; \
		cp $$source/views/$(level).lef $$source/views/$(level)_*.lib $$out/ || exit 1; \
		cp $(call HANDOFF_SDC_$(revision),$(level)) $$out/ || exit 1; \
		/usr/bin/python3 scripts/pin_order.py $$source/views/$(level).lef > $$out/$(level).pins.csv || exit 1; \
		$(if $(filter D0,$(revision)),cp $$source/spares.csv $$out/$(level).spares.csv || exit 1;) \
		$(if $(filter E0,$(revision)),cp $(BUILD)/$(level)_d0/spares.csv $$out/$(level).spares.csv || exit 1;) \
		$(if $(filter E0,$(revision)),cp $$source/swaps.csv $$out/$(level).swaps.csv || exit 1;) \
		$(if $(filter F0,$(revision)),$(if $(filter cxd_seg,$(level)),cp $(BUILD)/cxd_seg_d0/spares.csv $$out/cxd_seg.spares.csv || exit 1;)) \
		$(if $(filter F0,$(revision)),$(if $(filter cxd_seg,$(level)),cp $$source/swaps.csv $$out/cxd_seg.swaps.csv || exit 1;)) \
		echo "handoff: $(revision) $(level) in $$out, $$(ls $$out | wc -l) files, $$(($$(wc -l < $$out/$(level).pins.csv) - 1)) pins";))

# layout pictures for the documents, drawn by OpenROAD
images: $(foreach level,$(LEVELS),doc/images/$(level).png)
doc/images/%.png: $(BUILD)/%/final.def flow/image.tcl
	@mkdir -p doc/images $(BUILD)/xdg
	FLOW_LEVEL=$* FLOW_LAYOUT=$(BUILD)/$*/final.def FLOW_IMAGE=$@ FLOW_PARTITION_LEF=$(BUILD)/cxd_seg/views/cxd_seg.lef \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/xdg) \
		$(PIN) openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(BUILD)/$*/image.log 2>&1 || { tail -5 $(BUILD)/$*/image.log; exit 1; }

# Clock slew at every pin of the clock network, in every mode at every corner, against the specification's
# limit of 100 ps
MODES := func shift
CLOCK_SLEW_LIMIT := 100
.PHONY: check-clock-slew check-clock-slew-bad
check-clock-slew: $(foreach level,$(LEVELS),check-clock-slew-$(level))
define clock_slew_rules
.PHONY: check-clock-slew-$(1)
check-clock-slew-$(1): $(BUILD)/$(1)/finish.odb
	@status=0; \
	for mode in $(MODES); do \
		for corner in $(CORNERS); do \
			FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
				$(call layout_check,$(1),scripts/check_clock_slew.tcl,$(BUILD)/$(1)/finish.odb) \
				> $(BUILD)/$(1)/clock_slew.$$$$mode.$$$$corner.log 2>&1 || status=1; \
			grep "^check:" $(BUILD)/$(1)/clock_slew.$$$$mode.$$$$corner.log | tail -1; \
		done; \
	done; \
	exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call clock_slew_rules,$(level))))

# The check must refuse the partition with its clock root buffer cut to the weakest size.
check-clock-slew-bad: $(BUILD)/cxd_seg/finish.odb
	@if FLOW_MODE=func FLOW_CORNER=SS FLOW_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) FLOW_WEAK_CLOCK_BUFFER=clkbuf_0_core_clk \
		$(call layout_check,cxd_seg,scripts/check_clock_slew.tcl,$(BUILD)/cxd_seg/finish.odb) \
		> $(BUILD)/cxd_seg/clock_slew.bad.log 2>&1; then \
		grep "^check:" $(BUILD)/cxd_seg/clock_slew.bad.log; \
		echo "check-clock-slew-bad: the check passed a weakened clock tree"; exit 1; \
	else \
		grep "^check:" $(BUILD)/cxd_seg/clock_slew.bad.log; \
		echo "check-clock-slew-bad: the check refused the weakened clock tree, as it must"; \
	fi

# Whole sign-off of A0 to F0 at each level, ECOs included. The partitions go first, since each
# top checks its partition's run, and they run side by side: a partition run takes about 10 GB and a top run 13
# to 18 GB, so the tops run three at a time, E0's, F0's and D0's first. The tops run even when a partition
# fails. The project's own checks follow, each with its bad
# input, and each runs even where an earlier one failed. Any verdict but PASS fails the target. SIGNOFF_RECORD
# names the configurations whose figures a run writes into runs/signoff.csv.
SIGNOFF_JOBS := 4
SIGNOFF_FLAGS :=
SIGNOFF_RECORD :=
SIGNOFF_GROUPS := "cxd_seg cxd_seg_b0 cxd_seg_d0 cxd_seg_e0" "cxd_top_e0 cxd_top_f0 cxd_top_d0" "cxd_top cxd_top_b0 cxd_top_c0"
SIGNOFF_CHECKS := check-clock-slew check-clock-slew-bad checks checks-b0 check-scan check-scan-bad check-xreset \
	check-xreset-bad check-floorplan-cxd_seg check-floorplan-cxd_top check-floorplan-bad check-flow-cxd_seg \
	check-flow-cxd_top check-flow-bad equiv equiv-bad equiv-b0 equiv-b0-bad checks-c0 equiv-c0 equiv-c0-bad \
	test-classify test-classify-a0 test-histogram-wrap test-histogram-wrap-a0 test-merged-count test-merged-count-a0 \
	checks-d0 equiv-d0 equiv-d0-bad check-scan-d0 check-xreset-d0 leakage-d0 timer-difference checks-e0 equiv-e0 equiv-e0-bad \
	check-scan-e0 check-xreset-e0 checks-f0 equiv-f0 equiv-f0-bad check-scan-f0 check-xreset-f0 test-model-f0 \
	test-classify-f0 test-histogram-wrap-f0 test-merged-count-f0 test-merge-order test-merge-order-c0 test-axi-order test-axi-order-c0 test-merged-clear test-merged-clear-c0
.PHONY: signoff signoff-runs signoff-checks
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/summary
	@status=0; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory gds b0 c0 d0 e0 f0; then result=PASS; else result=FAIL; status=1; fi; \
	echo "layouts $$result $$(( $$(date +%s) - start ))" >> build/signoff/summary; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	echo "signoff: summary, also in build/signoff/summary"; \
	awk '{ printf "signoff:   %-26s %-4s %5d s\n", $$1, $$2, $$3 }' build/signoff/summary; \
	echo "signoff: $$(grep -c ' PASS ' build/signoff/summary) passed, $$(grep -vc ' PASS ' build/signoff/summary) not passed"; \
	exit $$status

signoff-runs:
	@for group in $(SIGNOFF_GROUPS); do \
		for name in $$group; do \
			( start=$$(date +%s); \
			  record=$$(case " $(SIGNOFF_RECORD) " in *" $$name "*) echo --record;; esac); \
			  signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $$record --out build/signoff/$$name \
				> build/signoff/$$name.log 2>&1; \
			  verdict=$$(tail -1 build/signoff/$$name.log | sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p'); \
			  echo "signoff: $$name: $$(tail -1 build/signoff/$$name.log)"; \
			  echo "signoff-$$name $${verdict:-ERROR} $$(( $$(date +%s) - start ))" >> build/signoff/summary ) & \
		done; \
		wait; \
	done; \
	! grep "^signoff-" build/signoff/summary | grep -vq " PASS "

signoff-checks:
	@status=0; \
	for target in $(SIGNOFF_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$target; then result=PASS; else result=FAIL; status=1; fi; \
		echo "$$target $$result $$(( $$(date +%s) - start ))" >> build/signoff/summary; \
	done; \
	exit $$status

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

# C0 revision

# C0 is a functional ECO of the classifier and the interval search on B0's routed top. Its RTL, model and
# model test are the committed sources with eco/c0.patch applied, in a copy under build/c0, so that A0 and B0
# build from the unchanged files. The partition is B0's.
C0_RTL := $(patsubst rtl/%,$(C0_SOURCE)/rtl/%,$(RTL))
C0_TOP := $(BUILD)/cxd_top_c0
C0_SYNTH := $(BUILD)/cxd_top_c0_synth
C0_SDC := $(call B0_SDC,cxd_top)

# copy the sources and apply the patch
# The sign-off configuration of C0 reads design.json with its RTL taken from the copy.
$(C0_SOURCE)/patched.stamp: eco/c0.patch $(RTL) $(wildcard model/*.py) tests/model/test_model.py design.json \
	$(wildcard tests/cases/*/*)
	@echo "c0: applying eco/c0.patch to a copy in $(C0_SOURCE)"
	@rm -rf $(C0_SOURCE)/rtl $(C0_SOURCE)/model $(C0_SOURCE)/tests
	@mkdir -p $(C0_SOURCE)/tests
	@cp -r rtl model $(C0_SOURCE)/
	@cp -r tests/model tests/cases $(C0_SOURCE)/tests/
	@patch -p1 -s -d $(C0_SOURCE) < eco/c0.patch
	@/usr/bin/python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [f.replace("rtl/", "$(C0_SOURCE)/rtl/", 1) for f in d["files"]]; \
		json.dump(d, open("$(C0_SOURCE)/design.json", "w"), indent=1)'
	@touch $@
$(C0_RTL) $(C0_SOURCE)/design.json: $(C0_SOURCE)/patched.stamp ;

# synthesize the patched top, which sign-off's equivalence check compares the C0 netlist with
$(C0_SYNTH)/synth.stamp: FORCE $(C0_SOURCE)/patched.stamp
	$(call stamp,$@,tools/synth.tcl $(FLOW_COMMON) $(SDC_cxd_top) $(C0_RTL))
$(C0_SYNTH)/netlist.v: $(C0_SYNTH)/synth.stamp
	@echo "synthesis: cxd_top C0"
	@$(call synthesize,cxd_top,$(C0_SYNTH),constraints/cxd_top.func.sdc,$(C0_RTL))

# the ECO on B0's routed top, with B0's partition views
# The ECO implements the patch, so it is redone when the patched RTL's synthesis changes, and its netlist is
# always newer than that synthesis, which the equivalence check asks.
$(C0_TOP)/eco.stamp: FORCE $(BUILD)/cxd_top_b0/finish.odb $(B0_INPUTS_cxd_top) $(C0_SYNTH)/netlist.v
	$(call stamp,$@,$(BUILD)/cxd_top_b0/finish.odb $(B0_INPUTS_cxd_top) $(C0_SYNTH)/netlist.v eco/c0.tcl \
		flow/settings/cxd_top.tcl $(FLOW_COMMON) $(ECO_COMMON) $(C0_SDC))
$(C0_TOP)/finish.odb: $(C0_TOP)/eco.stamp
	@echo "layout: cxd_top C0 ECO"
	@FLOW_START=$(BUILD)/cxd_top_b0 FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_b0/views \
		$(call eco_script,cxd_top,$(C0_TOP),eco/c0.tcl,eco,$(BUILD)/cxd_top/netlist.v,constraints/cxd_top.func.b0.sdc)
	@cat $(C0_TOP)/eco.time
$(C0_TOP)/final.def $(C0_TOP)/final.v $(C0_TOP)/final.spef: $(C0_TOP)/finish.odb ;

# views of the C0 top, one session a corner
VIEWS_cxd_top_c0 := $(C0_TOP)/views/cxd_top.lef $(foreach corner,$(CORNERS),$(C0_TOP)/views/cxd_top_$(corner).lib)
$(C0_TOP)/views.stamp: FORCE $(C0_TOP)/finish.odb $(B0_INPUTS_cxd_top)
	$(call stamp,$@,$(C0_TOP)/finish.odb $(B0_INPUTS_cxd_top) flow/views.tcl flow/settings/cxd_top.tcl $(FLOW_COMMON) $(C0_SDC))
$(VIEWS_cxd_top_c0) &: $(C0_TOP)/views.stamp
	@for corner in $(CORNERS); do \
		echo "layout: cxd_top C0 views $$corner"; \
		export FLOW_CORNER=$$corner; \
		FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_b0/views \
			$(call layout,cxd_top,$(C0_TOP),views,$(BUILD)/cxd_top/netlist.v,constraints/cxd_top.func.b0.sdc); \
		cat $(C0_TOP)/views.time; \
	done

# GDS of the C0 top with B0's partition
GDS_LEF_cxd_top_c0 := $(BUILD)/cxd_seg_b0/views/cxd_seg.lef
GDS_BLOCKS_cxd_top_c0 := $(BUILD)/cxd_seg_b0/final.gds
$(eval $(call gds_rules,cxd_top_c0))

.PHONY: c0 c0-source eco-cxd_top_c0 synth-cxd_top_c0
c0: gds-cxd_top_c0 $(VIEWS_cxd_top_c0) $(C0_SYNTH)/netlist.v
c0-source: $(C0_SOURCE)/patched.stamp
eco-cxd_top_c0: $(C0_TOP)/finish.odb
synth-cxd_top_c0: $(C0_SYNTH)/netlist.v

# C0 keeps B0's partition, so its partition folders are B0's under the C0 name, for the checks that take
# both levels of a revision.
$(BUILD)/cxd_seg_c0:
	@ln -sfn cxd_seg_b0 $@

# The ECO may change these cones alone: the registers whose next state C0 changes (the classifier's coincident
# flags, the histogram clear and its RAM schedule, and the low byte of CNT_MERGED), the enables of their
# clock gates and the
# histogram SRAM's write data, the cells behind them back to the registers that feed them, and repairs on
# those nets. Each of them must feed the classifier's registers.
C0_REGISTERS := u_classify\.(two_state|two_ahead|two_two_ahead)\[[1357]\]\$$_DFF_P_|u_pri\.(clearing|clear_address\[[0-7]\]|histogram_address\[[0-7]\])\$$_DFFE_PP_|u_pri\.(check_valid|epoch_moved|histogram_enable|histogram_write)\$$_DFF_P_|u_regs\.u_cnt_merged\.value\[[0-7]\]\$$_DFF_P_
C0_PINS := u_pri\.u_histogram\.u_ram/wd_in\[[0-9]+\]
C0_CONE_LEF = $(LEF_FILES) $(BUILD)/cxd_seg_b0/views/cxd_seg.lef
C0_CONE_CHECK = /usr/bin/python3 scripts/check_eco_cone.py --before $(BUILD)/cxd_top_b0/final.v --pins '$(C0_PINS)' \
	--reaches 'u_classify\..*' --lef $(C0_CONE_LEF)
.PHONY: check-eco-cone-c0 check-eco-cone-bad
check-eco-cone-c0: $(C0_TOP)/final.v
	@mkdir -p build/checks/c0
	@$(C0_CONE_CHECK) --registers '$(C0_REGISTERS)' --after $(C0_TOP)/final.v > build/checks/c0/eco_cone.log 2>&1; status=$$?; \
	cat build/checks/c0/eco_cone.log; \
	if [ $$status = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status

# The check must refuse the C0 netlist with one register of the register file resized.
C0_CONE_MUTANT := import re, sys; text = open(sys.argv[1]).read(); \
	text, count = re.subn(r"\n SDFHx1(_ASAP7_75t_(?:L|R|SL) \\u_regs\.)", r"\n SDFHx2\1", text, count=1); \
	open(sys.argv[2], "w").write(text); sys.exit(0 if count else 1)
check-eco-cone-bad: $(C0_TOP)/final.v
	@mkdir -p build/checks/c0
	@/usr/bin/python3 -c '$(C0_CONE_MUTANT)' $(C0_TOP)/final.v build/checks/c0/eco_cone_bad.v || \
		{ echo "$@: FAIL, no register of the register file to change"; exit 1; }
	@if $(C0_CONE_CHECK) --registers '$(C0_REGISTERS)' --after build/checks/c0/eco_cone_bad.v > build/checks/c0/eco_cone_bad.log 2>&1; then \
		cat build/checks/c0/eco_cone_bad.log; echo "$@: FAIL, the check passed a change outside the cone"; exit 1; \
	fi; \
	grep "outside the cone\|FAIL" build/checks/c0/eco_cone_bad.log | head -3; \
	if grep -q "outside the cone: .*u_regs.*(resized" build/checks/c0/eco_cone_bad.log; then \
		echo "$@: PASS, the check refused a change outside the cone, as it must"; \
	else \
		echo "$@: FAIL, the check stopped without naming the changed cell"; exit 1; \
	fi
	@if $(C0_CONE_CHECK) --registers '$(C0_REGISTERS)|u_regs\.u_cnt_desc\.value\[0\]\$$_DFF_P_' --after $(C0_TOP)/final.v \
		> build/checks/c0/eco_cone_unfed.log 2>&1; then \
		cat build/checks/c0/eco_cone_unfed.log; echo "$@: FAIL, the check passed a register that feeds no classifier register"; exit 1; \
	fi; \
	if grep -q "feeds no register matching .*u_cnt_desc" build/checks/c0/eco_cone_unfed.log; then \
		echo "$@: PASS, the check refused a changed register that does not feed the classifier, as it must"; \
	else \
		cat build/checks/c0/eco_cone_unfed.log; echo "$@: FAIL, the check stopped without naming the register"; exit 1; \
	fi

# The model's self-test with the C0 rule, which also regenerates every committed case's outputs.
.PHONY: test-model-c0
test-model-c0: $(C0_SOURCE)/patched.stamp
	@/usr/bin/python3 $(C0_SOURCE)/tests/model/test_model.py

# Unit test of the classifier's interval rule: it must pass on C0's RTL, and it fails on A0's, which
# signoff/pending lists.
CLASSIFY_TEST_FILES = $(1)/cxd_pkg.sv $(1)/top_classify.sv tb/classify_tb.sv
.PHONY: test-classify test-classify-a0
test-classify: $(C0_SOURCE)/patched.stamp
	@mkdir -p build/tests
	@printf '%s\n' $(call CLASSIFY_TEST_FILES,$(C0_SOURCE)/rtl) > build/tests/classify_c0.f
	@$(call simulate_test,build/tests/classify_c0.f,classify_tb,build/tests/classify_c0.log,+test=all)

test-classify-a0:
	@mkdir -p build/tests
	@printf '%s\n' $(call CLASSIFY_TEST_FILES,rtl) > build/tests/classify_a0.f
	@$(call simulate_test,build/tests/classify_a0.f,classify_tb,build/tests/classify_a0.log,+test=all)

# Unit tests of the two wrap faults that C0 corrects beside the classifier's: each must pass on C0's RTL,
# and fails on A0's, which signoff/pending lists.
HISTOGRAM_WRAP_FILES = $(1)/cxd_pkg.sv $(1)/cxd_ram_256x64.sv $(1)/cxd_ram_256x32.sv sim/fakeram_256x64.sv \
	sim/fakeram7_256x32.sv $(1)/top_pri.sv tb/histogram_wrap_tb.sv
MERGED_COUNT_FILES = $(SCAN_CELLS) $(1)/cxd_pkg.sv $(1)/top_counter.sv $(1)/cxd_clock_gate.sv $(1)/cxd_reset_sync.sv \
	$(1)/top_reset_hold.sv $(1)/top_axi_slave.sv $(1)/top_regs.sv tb/merged_count_tb.sv

# $(call wrap_test,NAME,FILES,TOP,RTL,SUFFIX)
define wrap_test
	@mkdir -p build/tests
	@printf '%s\n' $(call $(2),$(4)) > build/tests/$(1)_$(5).f
	@$(call simulate_test,build/tests/$(1)_$(5).f,$(3),build/tests/$(1)_$(5).log,+test=all)
endef

.PHONY: test-histogram-wrap test-histogram-wrap-a0 test-merged-count test-merged-count-a0
test-histogram-wrap: $(C0_SOURCE)/patched.stamp
	$(call wrap_test,histogram_wrap,HISTOGRAM_WRAP_FILES,histogram_wrap_tb,$(C0_SOURCE)/rtl,c0)
test-histogram-wrap-a0:
	$(call wrap_test,histogram_wrap,HISTOGRAM_WRAP_FILES,histogram_wrap_tb,rtl,a0)
test-merged-count: $(C0_SOURCE)/patched.stamp $(SCAN_CELLS)
	$(call wrap_test,merged_count,MERGED_COUNT_FILES,merged_count_tb,$(C0_SOURCE)/rtl,c0)
test-merged-count-a0: $(SCAN_CELLS)
	$(call wrap_test,merged_count,MERGED_COUNT_FILES,merged_count_tb,rtl,a0)

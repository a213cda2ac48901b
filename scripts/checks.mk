# Project checks beside sign-off

CHECK_BUILD := build/checks
CHECK_LEVELS := cxd_seg cxd_top
CHECK_MODES := func shift
CHECK_CORNERS := SS FF
CHECK_TARGETS := check-flat-timing check-vt-share check-utilization check-hold-buffers check-clock-tree check-ir-sum
CHECK_BAD_TARGETS := $(addsuffix -bad,$(CHECK_TARGETS))

.PHONY: checks $(CHECK_TARGETS) $(CHECK_BAD_TARGETS)

# The checks read the layouts as they stand and never rebuild them, so that they can run beside the flow and
# sign-off. They take half the flow's threads for the same reason.
$(CHECK_TARGETS) $(CHECK_BAD_TARGETS): THREADS := 4

# Run one session of a check, show its figures as they come, keep its log and give its exit status.
# $(call check_session,LOG,PREFIX,COMMAND)
define check_session
{ $(3) 2>&1; echo $$? > $(1).status; } | tee $(1) | grep --line-buffered "^$(2):"; test "$$(cat $(1).status)" = 0
endef

# Print a check's last line from the verdicts of its sessions, and end with the shell's status.
# $(call check_result,TARGET,PREFIX,LOGS)
define check_result
verdicts=$$(grep -h "^$(2): \(PASS\|FAIL\) " $(3) | sed "s/^$(2): \(PASS\|FAIL\) //" | paste -sd '|' | sed 's/|/; /g'); \
if [ $$status = 0 ]; then echo "$(1): PASS $$verdicts"; else echo "$(1): FAIL $$verdicts"; fi; \
exit $$status
endef

# A check must refuse its bad input with a verdict that names the fault, and not just stop.
# $(call refuse,TARGET,PREFIX,LOG,COMMAND,FAULT,PATTERN)
define refuse
mkdir -p $(CHECK_BUILD); \
if $(4) > $(3) 2>&1; then \
	grep "^$(2):" $(3) | tail -3; echo "$(1): FAIL, the check passed $(5)"; exit 1; \
fi; \
grep "^$(2):" $(3) | tail -3; \
if ! grep -q "^$(2): FAIL .*$(6)" $(3); then \
	echo "$(1): FAIL, the check stopped on $(5) without the verdict that names it"; exit 1; \
fi; \
echo "$(1): PASS, the check refused $(5), as it must"
endef

# every check and its bad input, with a table of results and the rows for the pending list
checks:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/results $(CHECK_BUILD)/pending
	@status=0; \
	begin=$$(date +%s); \
	for target in $(CHECK_TARGETS) $(CHECK_BAD_TARGETS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$target; then result=PASS; else result=FAIL; status=1; fi; \
		echo "$$target $$result $$(( $$(date +%s) - start ))" >> $(CHECK_BUILD)/results; \
	done; \
	echo "checks: results"; \
	awk '{ printf "checks:   %-24s %-4s %4d s\n", $$1, $$2, $$3 }' $(CHECK_BUILD)/results; \
	echo "checks: $$(( $$(date +%s) - begin )) s in all"; \
	cat $(CHECK_BUILD)/*.pending > $(CHECK_BUILD)/pending 2>/dev/null || true; \
	if [ -s $(CHECK_BUILD)/pending ]; then \
		echo "checks: rows for signoff/pending, also in $(CHECK_BUILD)/pending"; cat $(CHECK_BUILD)/pending; \
	fi; \
	exit $$status

# flat timing of both levels' final netlists, in each mode and corner, with the top's constraints
FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode) $(corner)))
check-flat-timing:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/flat_timing.*.figures $(CHECK_BUILD)/flat_timing.pending
	@status=0; \
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			$(call check_session,$(CHECK_BUILD)/flat_timing.$$mode.$$corner.log,flat,FLOW_MODE=$$mode FLOW_CORNER=$$corner \
				FLOW_PARTITION=$(BUILD)/cxd_seg/final.v CHECK_REPORT=$(CHECK_BUILD)/flat_timing.$$mode.$$corner \
				$(call layout_check,cxd_top,scripts/check_flat_timing.tcl,$(BUILD)/cxd_top/final.v)) || status=1; \
		done; \
	done; \
	tclsh scripts/check_flat_summary.tcl $(CHECK_BUILD)/flat_timing.pending "$(FLAT_SESSIONS)" \
		$$(ls $(CHECK_BUILD)/flat_timing.*.figures 2>/dev/null) \
		> $(CHECK_BUILD)/flat_timing.log || status=1; \
	cat $(CHECK_BUILD)/flat_timing.log; \
	$(call check_result,check-flat-timing,flat,$(CHECK_BUILD)/flat_timing.log)

# The check must refuse the layout with u_seg1's clock root held back, which breaks hold into u_seg1.
check-flat-timing-bad:
	@$(call refuse,check-flat-timing-bad,flat,$(CHECK_BUILD)/flat_bad.log,FLOW_MODE=func FLOW_CORNER=SS \
		FLOW_PARTITION=$(BUILD)/cxd_seg/final.v CHECK_REPORT=$(CHECK_BUILD)/flat_bad \
		CHECK_FAULT=tests/checks/flat_timing_bad.tcl \
		$(call layout_check,cxd_top,scripts/check_flat_timing.tcl,$(BUILD)/cxd_top/final.v),a late clock root in u_seg1,hold WNS -)

# Checks on each level's final layout, the partition first, since the top's session adds its figures once
# for each copy.
# $(call level_check_rules,TARGET,PREFIX,SCRIPT)
define level_check_rules
$(1):
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/$(2).*.figures $(CHECK_BUILD)/$(2).pending
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		$$(call check_session,$(CHECK_BUILD)/$(2).$$$$level.log,$(2),CHECK_FIGURES=$(CHECK_BUILD)/$(2).$$$$level.figures \
			CHECK_PARTITION_FIGURES=$(CHECK_BUILD)/$(2).cxd_seg.figures CHECK_PENDING=$(CHECK_BUILD)/$(2).pending \
			$$(call layout_check,$$$$level,$(3),$(BUILD)/$$$$level/finish.odb)) || status=1; \
	done; \
	$$(call check_result,$(1),$(2),$(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/$(2).$(level).log))
endef
$(eval $(call level_check_rules,check-vt-share,vt,scripts/check_vt_share.tcl))

# The check must refuse a partition in which half the logic cells are SLVT.
check-vt-share-bad:
	@$(call refuse,check-vt-share-bad,vt,$(CHECK_BUILD)/vt.bad.log,\
		$(call layout_check,cxd_seg,scripts/check_vt_share.tcl,tests/checks/vt_share_bad.def),half the cells in SLVT,over 32%)

$(eval $(call level_check_rules,check-utilization,utilization,scripts/check_utilization.tcl))

# The check must refuse a partition core that is nearly empty, and a top whose partitions stand 48 um apart
# with a buffer between them.
check-utilization-bad:
	@$(call refuse,check-utilization-bad,utilization,$(CHECK_BUILD)/utilization.bad.log,\
		$(call layout_check,cxd_seg,scripts/check_utilization.tcl,tests/checks/utilization_bad.def),a nearly empty partition,planned 63%)
	@$(call refuse,check-utilization-bad,utilization,$(CHECK_BUILD)/channel.bad.log,\
		$(call layout_check,cxd_top,scripts/check_utilization.tcl,tests/checks/channel_bad.def),a wide channel with a buffer in it,at most 12 um)

$(eval $(call level_check_rules,check-hold-buffers,hold,scripts/check_hold_buffers.tcl))

# The check must refuse a partition in which hold buffers take a quarter of the cell area.
check-hold-buffers-bad:
	@$(call refuse,check-hold-buffers-bad,hold,$(CHECK_BUILD)/hold.bad.log,\
		$(call layout_check,cxd_seg,scripts/check_hold_buffers.tcl,tests/checks/hold_buffers_bad.def),a quarter of the area in hold buffers,not under 7%)

# clock skew and insertion delay of each level and mode at the slow and fast corners
check-clock-tree:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		for mode in $(CHECK_MODES); do \
			for corner in $(CHECK_CORNERS); do \
				$(call check_session,$(CHECK_BUILD)/clock_tree.$$level.$$mode.$$corner.log,clock,FLOW_MODE=$$mode FLOW_CORNER=$$corner \
					$(call layout_check,$$level,scripts/check_clock_tree.tcl,$(BUILD)/$$level/final.v)) || status=1; \
			done; \
		done; \
	done; \
	$(call check_result,check-clock-tree,clock,$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/clock_tree.$(level).$(mode).$(corner).log))))

# The check must refuse a partition whose clock is declared on a port that reaches no clock pin.
check-clock-tree-bad:
	@$(call refuse,check-clock-tree-bad,clock,$(CHECK_BUILD)/clock_tree.bad.log,FLOW_MODE=func FLOW_CORNER=SS \
		CHECK_SDC=tests/checks/clock_tree_bad.sdc \
		$(call layout_check,cxd_seg,scripts/check_clock_tree.tcl,$(BUILD)/cxd_seg/final.v),a clock on rst_n,no skew or insertion delay)

# static drop of partition and top together, on each rail, from both levels' whole sign-off runs
check-ir-sum:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/ir_sum.pending
	@status=0; \
	$(call check_session,$(CHECK_BUILD)/ir_sum.log,ir,python3 scripts/check_ir_sum.py --signoff build/signoff --layouts $(BUILD) \
		--pending $(CHECK_BUILD)/ir_sum.pending) || status=1; \
	$(call check_result,check-ir-sum,ir,$(CHECK_BUILD)/ir_sum.log)

# The check must refuse sign-off reports in which the two levels' VDD drops add up to 3.3%, and a top run
# that stopped before its ir step.
check-ir-sum-bad:
	@$(call refuse,check-ir-sum-bad,ir,$(CHECK_BUILD)/ir_sum.bad.log,\
		python3 scripts/check_ir_sum.py --signoff tests/checks/ir_sum_bad,drops that add up to 3.3%,over 3% on VDD)
	@$(call refuse,check-ir-sum-bad,ir,$(CHECK_BUILD)/ir_sum.partial.log,\
		python3 scripts/check_ir_sum.py --signoff tests/checks/ir_sum_partial,a top run without its ir step,no whole sign-off run of cxd_top)

# Flow gate on each level's final layout: macros, supplies, wires, the router's markers, constraints that
# match nothing, unconstrained endpoints in both modes, and slack at SS and FF on the extracted wires
FLOW_GATE_LEVELS := cxd_seg cxd_top
.PHONY: check-flow check-flow-bad $(addprefix check-flow-,$(FLOW_GATE_LEVELS))
check-flow: $(addprefix check-flow-,$(FLOW_GATE_LEVELS))
check-flow-bad $(addprefix check-flow-,$(FLOW_GATE_LEVELS)): THREADS := 4

define flow_gate_rules
check-flow-$(1):
	@mkdir -p $(CHECK_BUILD)
	@$$(call check_session,$(CHECK_BUILD)/flow.$(1).log,flow,FLOW_BUILD=$(BUILD)/$(1) \
		$$(call layout_check,$(1),scripts/check_flow.tcl,$(BUILD)/$(1)/finish.odb)) \
		&& grep -q "^flow: PASS " $(CHECK_BUILD)/flow.$(1).log
endef
$(foreach level,$(FLOW_GATE_LEVELS),$(eval $(call flow_gate_rules,$(level))))

# The gate must refuse a small partition that holds one fault of each kind, and must show the setup miss at
# FF as open, since its own list of open items names it.
FLOW_BAD := tests/checks/flow_bad
FLOW_BAD_RUN := FLOW_BUILD=$(FLOW_BAD) CHECK_SDC_DIR=$(FLOW_BAD) CHECK_OPEN_LIST=$(FLOW_BAD)/pending \
	$(call layout_check,cxd_seg,scripts/check_flow.tcl,$(FLOW_BAD)/finish.def)
check-flow-bad:
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),an unplaced SRAM,macros placed)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),an SRAM that may move,macros fixed)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),an SRAM off the core,macros inside)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),two overlapping SRAMs,macros apart)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),an SRAM in MX,macro orientation)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),a flop off VDD,supply pins)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),supplies without a grid,grid VDD)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),an unrouted net,routed nets)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),a short,router DRC)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),a missing port in the constraints,constraints func .*not found)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),an output without a budget,endpoints func .*unconstrained endpoints)
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.bad.log,$(FLOW_BAD_RUN),a 20 ps clock,setup/func/SS .*endpoints miss)
	@if grep -q "^flow: open setup/func/FF" $(CHECK_BUILD)/flow.bad.log; then \
		echo "check-flow-bad: PASS, the gate showed the listed setup miss at FF as open"; \
	else \
		echo "check-flow-bad: FAIL, the gate did not show the listed setup miss at FF as open"; exit 1; \
	fi
	@$(call refuse,check-flow-bad,flow,$(CHECK_BUILD)/flow.missing.log,FLOW_BUILD=$(FLOW_BAD) \
		$(call layout_check,cxd_seg,scripts/check_flow.tcl,$(FLOW_BAD)/missing.odb),a missing layout,no layout at)

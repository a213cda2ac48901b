# Project checks beside sign-off

CHECK_BUILD := build/checks
CHECK_LEVELS := cxd_seg cxd_top
CHECK_MODES := func shift
CHECK_CORNERS := SS FF
CHECK_TARGETS := check-flat-timing check-vt-share check-utilization check-hold-buffers check-clock-tree check-ir-sum
CHECK_BAD_TARGETS := $(addsuffix -bad,$(CHECK_TARGETS))
CHECK_SIGNOFF := build/signoff

# B0 checks and their bad inputs
CHECK_B0_TARGETS := check-clock-slew-b0 $(addsuffix -b0,$(CHECK_TARGETS)) check-eco-size-b0
CHECK_B0_BAD_TARGETS := check-clock-slew-b0-bad check-flat-timing-b0-bad check-eco-size-bad

# C0 checks: the C0 top with B0's partition, under B0's constraints
CHECK_C0_TARGETS := check-clock-slew-c0 check-flat-timing-c0 check-vt-share-c0 check-utilization-c0 \
	check-hold-buffers-c0 check-clock-tree-c0 check-ir-sum-c0 check-eco-cone-c0
CHECK_C0_BAD_TARGETS := check-eco-cone-bad

# D0 checks: both levels with their spares, under B0's constraints
CHECK_D0_TARGETS := check-clock-slew-d0 check-flat-timing-d0 check-vt-share-d0 check-utilization-d0 \
	check-hold-buffers-d0 check-clock-tree-d0 check-ir-sum-d0 check-eco-size-d0 check-spares
CHECK_D0_BAD_TARGETS := check-eco-size-d0-bad check-spares-bad

# E0 checks: both levels with their swaps, under B0's constraints, and their leakage against D0's
CHECK_E0_TARGETS := check-clock-slew-e0 check-flat-timing-e0 check-vt-share-e0 check-utilization-e0 \
	check-hold-buffers-e0 check-clock-tree-e0 check-ir-sum-e0 check-eco-size-e0 check-spares-e0 \
	check-flavour-lef-e0 leakage-e0 timer-difference-e0
CHECK_E0_BAD_TARGETS := check-eco-size-e0-bad check-flavour-lef-bad timer-difference-bad

# F0 checks: the F0 top with E0's partition, under B0's constraints
CHECK_F0_TARGETS := check-clock-slew-f0 check-flat-timing-f0 check-vt-share-f0 check-utilization-f0 \
	check-hold-buffers-f0 check-clock-tree-f0 check-ir-sum-f0

.PHONY: checks checks-b0 checks-c0 checks-d0 checks-e0 checks-f0 $(CHECK_F0_TARGETS) $(CHECK_TARGETS) $(CHECK_BAD_TARGETS) $(CHECK_B0_TARGETS) \
	$(CHECK_B0_BAD_TARGETS) $(CHECK_C0_TARGETS) $(CHECK_D0_TARGETS) $(CHECK_D0_BAD_TARGETS) $(CHECK_E0_TARGETS) \
	$(CHECK_E0_BAD_TARGETS)

# The checks read the layouts as they stand and never rebuild them, so that they can run beside the flow and
# sign-off. They take half the flow's threads for the same reason.
$(CHECK_TARGETS) $(CHECK_BAD_TARGETS) $(CHECK_B0_TARGETS) $(CHECK_B0_BAD_TARGETS) $(CHECK_C0_TARGETS) \
	$(CHECK_D0_TARGETS) $(CHECK_D0_BAD_TARGETS) $(CHECK_E0_TARGETS) $(CHECK_E0_BAD_TARGETS) $(CHECK_F0_TARGETS): THREADS := 4

# Revision of the layouts. A0 stands in each level's own folder. B0 stands in LEVEL_b0, with its own
# constraints, and its logs go to a folder of their own.
REVISION := A0
REVISION_FOLDER :=
REVISION_SDC :=
CHECK_DIR := $(CHECK_BUILD)
CHECK_RUN := $(CHECK_TARGETS) $(CHECK_BAD_TARGETS)
checks-b0 $(CHECK_B0_TARGETS) $(CHECK_B0_BAD_TARGETS): REVISION := B0
checks-b0 $(CHECK_B0_TARGETS) $(CHECK_B0_BAD_TARGETS): REVISION_FOLDER := _b0
checks-b0 $(CHECK_B0_TARGETS) $(CHECK_B0_BAD_TARGETS): REVISION_SDC := .b0
checks-b0 $(CHECK_B0_TARGETS) $(CHECK_B0_BAD_TARGETS): CHECK_DIR := $(CHECK_DIR)/b0
checks-b0: CHECK_RUN := $(CHECK_B0_TARGETS) $(CHECK_B0_BAD_TARGETS)

# C0 stands in cxd_top_c0, and its partition folder cxd_seg_c0 is a link to B0's.
checks-c0 $(CHECK_C0_TARGETS) $(CHECK_C0_BAD_TARGETS): REVISION := C0
checks-c0 $(CHECK_C0_TARGETS) $(CHECK_C0_BAD_TARGETS): REVISION_FOLDER := _c0
checks-c0 $(CHECK_C0_TARGETS) $(CHECK_C0_BAD_TARGETS): REVISION_SDC := .b0
checks-c0 $(CHECK_C0_TARGETS) $(CHECK_C0_BAD_TARGETS): CHECK_DIR := $(CHECK_DIR)/c0
checks-c0: CHECK_RUN := $(CHECK_C0_TARGETS) $(CHECK_C0_BAD_TARGETS)
$(CHECK_C0_TARGETS): | $(BUILD)/cxd_seg_c0

# D0 stands in LEVEL_d0 at both levels.
checks-d0 $(CHECK_D0_TARGETS) $(CHECK_D0_BAD_TARGETS): REVISION := D0
checks-d0 $(CHECK_D0_TARGETS) $(CHECK_D0_BAD_TARGETS): REVISION_FOLDER := _d0
checks-d0 $(CHECK_D0_TARGETS) $(CHECK_D0_BAD_TARGETS): REVISION_SDC := .b0
checks-d0 $(CHECK_D0_TARGETS) $(CHECK_D0_BAD_TARGETS): CHECK_DIR := $(CHECK_DIR)/d0
checks-d0: CHECK_RUN := $(CHECK_D0_TARGETS) $(CHECK_D0_BAD_TARGETS)

# E0 stands in LEVEL_e0 at both levels.
checks-e0 $(CHECK_E0_TARGETS) $(CHECK_E0_BAD_TARGETS): REVISION := E0
checks-e0 $(CHECK_E0_TARGETS) $(CHECK_E0_BAD_TARGETS): REVISION_FOLDER := _e0
checks-e0 $(CHECK_E0_TARGETS) $(CHECK_E0_BAD_TARGETS): REVISION_SDC := .b0
checks-e0 $(CHECK_E0_TARGETS) $(CHECK_E0_BAD_TARGETS): CHECK_DIR := $(CHECK_DIR)/e0
checks-e0: CHECK_RUN := $(CHECK_E0_TARGETS) $(CHECK_E0_BAD_TARGETS)

# F0 stands in cxd_top_f0, and its partition folder cxd_seg_f0 is a link to E0's.
checks-f0 $(CHECK_F0_TARGETS): REVISION := F0
checks-f0 $(CHECK_F0_TARGETS): REVISION_FOLDER := _f0
checks-f0 $(CHECK_F0_TARGETS): REVISION_SDC := .b0
checks-f0 $(CHECK_F0_TARGETS): CHECK_DIR := $(CHECK_DIR)/f0
checks-f0: CHECK_RUN := $(CHECK_F0_TARGETS)
$(CHECK_F0_TARGETS): | $(BUILD)/cxd_seg_f0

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
mkdir -p $(CHECK_DIR); \
if $(4) > $(3) 2>&1; then \
	grep "^$(2):" $(3) | tail -3; echo "$(1): FAIL, the check passed $(5)"; exit 1; \
fi; \
grep "^$(2):" $(3) | tail -3; \
if ! grep -q "^$(2): FAIL .*$(6)" $(3); then \
	echo "$(1): FAIL, the check stopped on $(5) without the verdict that names it"; exit 1; \
fi; \
echo "$(1): PASS, the check refused $(5), as it must"
endef

# every check of a revision and its bad inputs, with a table of results and the rows for the pending list
checks checks-b0 checks-c0 checks-d0 checks-e0 checks-f0:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/results $(CHECK_DIR)/pending
	@echo "$@: $(REVISION) layouts in $(BUILD)/LEVEL$(REVISION_FOLDER), logs in $(CHECK_DIR)"
	@status=0; \
	begin=$$(date +%s); \
	for target in $(CHECK_RUN); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$target; then result=PASS; else result=FAIL; status=1; fi; \
		echo "$$target $$result $$(( $$(date +%s) - start ))" >> $(CHECK_DIR)/results; \
	done; \
	echo "$@: results"; \
	awk '{ printf "$@:   %-26s %-4s %4d s\n", $$1, $$2, $$3 }' $(CHECK_DIR)/results; \
	echo "$@: $$(( $$(date +%s) - begin )) s in all"; \
	cat $(CHECK_DIR)/*.pending > $(CHECK_DIR)/pending 2>/dev/null || true; \
	if [ -s $(CHECK_DIR)/pending ]; then \
		echo "$@: rows for signoff/pending, also in $(CHECK_DIR)/pending"; cat $(CHECK_DIR)/pending; \
	fi; \
	echo "$@: $$(grep -c ' PASS ' $(CHECK_DIR)/results) passed, $$(grep -c ' FAIL ' $(CHECK_DIR)/results) failed"; \
	if [ $$status = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$status

# clock transition at every pin of the clock network, in every mode at every corner
# The A0 check stands in the Makefile and writes into the flow folders, so this one serves B0 alone.
CHECK_SLEW_CORNERS := SS TT FF
CHECK_SLEW_LIMIT := 100
CHECK_SLEW_RUN = FLOW_CLOCK_SLEW_LIMIT=$(CHECK_SLEW_LIMIT) CHECK_PARTITION_VIEWS=$(BUILD)/cxd_seg$(REVISION_FOLDER)/views
check-clock-slew-b0 check-clock-slew-c0 check-clock-slew-d0 check-clock-slew-e0 check-clock-slew-f0:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		for mode in $(CHECK_MODES); do \
			for corner in $(CHECK_SLEW_CORNERS); do \
				$(call check_session,$(CHECK_DIR)/clock_slew.$$level.$$mode.$$corner.log,check,FLOW_MODE=$$mode FLOW_CORNER=$$corner \
					CHECK_SDC=constraints/$$level.$$mode$(REVISION_SDC).sdc $(CHECK_SLEW_RUN) \
					$(call layout_check,$$level,scripts/check_clock_slew.tcl,$(BUILD)/$${level}$(REVISION_FOLDER)/finish.odb)) || status=1; \
			done; \
		done; \
	done; \
	$(call check_result,$@,check,$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_SLEW_CORNERS),$(CHECK_DIR)/clock_slew.$(level).$(mode).$(corner).log))))

# The check must refuse the B0 partition with its clock root buffer cut to the weakest size.
check-clock-slew-b0-bad:
	@$(call refuse,$@,check,$(CHECK_DIR)/clock_slew.bad.log,FLOW_MODE=func FLOW_CORNER=SS \
		CHECK_SDC=constraints/cxd_seg.func$(REVISION_SDC).sdc $(CHECK_SLEW_RUN) FLOW_WEAK_CLOCK_BUFFER=clkbuf_0_core_clk \
		$(call layout_check,cxd_seg,scripts/check_clock_slew.tcl,$(BUILD)/cxd_seg$(REVISION_FOLDER)/finish.odb),a weakened clock root,pins over $(CHECK_SLEW_LIMIT) ps)

# flat timing of both levels' final netlists, in each mode and corner, with the top's constraints and every
# partition copy on the partition's parasitics
FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode) $(corner)))
FLAT_RUN = FLOW_PARTITION=$(BUILD)/cxd_seg$(REVISION_FOLDER)/final.v \
	$(call layout_check,cxd_top,scripts/check_flat_timing.tcl,$(BUILD)/cxd_top$(REVISION_FOLDER)/final.v)
check-flat-timing check-flat-timing-b0 check-flat-timing-c0 check-flat-timing-d0 check-flat-timing-e0 check-flat-timing-f0:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/flat_timing.*.figures $(CHECK_DIR)/flat_timing.pending
	@status=0; \
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			$(call check_session,$(CHECK_DIR)/flat_timing.$$mode.$$corner.log,flat,FLOW_MODE=$$mode FLOW_CORNER=$$corner \
				CHECK_SDC=constraints/cxd_top.$$mode$(REVISION_SDC).sdc CHECK_REPORT=$(CHECK_DIR)/flat_timing.$$mode.$$corner \
				$(FLAT_RUN)) || status=1; \
		done; \
	done; \
	tclsh scripts/check_flat_summary.tcl $(CHECK_DIR)/flat_timing.pending "$(FLAT_SESSIONS)" \
		$$(ls $(CHECK_DIR)/flat_timing.*.figures 2>/dev/null) \
		> $(CHECK_DIR)/flat_timing.log || status=1; \
	cat $(CHECK_DIR)/flat_timing.log; \
	$(call check_result,$@,flat,$(CHECK_DIR)/flat_timing.log)

# The check must refuse the layout with u_seg1's clock root held back, which breaks hold into u_seg1, and
# the layout with u_seg2 left without parasitics.
check-flat-timing-bad check-flat-timing-b0-bad:
	@$(call refuse,$@,flat,$(CHECK_DIR)/flat_bad.log,FLOW_MODE=func FLOW_CORNER=SS \
		CHECK_SDC=constraints/cxd_top.func$(REVISION_SDC).sdc CHECK_REPORT=$(CHECK_DIR)/flat_bad \
		CHECK_FAULT=tests/checks/flat_timing_bad.tcl $(FLAT_RUN),a late clock root in u_seg1,hold WNS -)
	@$(call refuse,$@,flat,$(CHECK_DIR)/flat_copies.bad.log,FLOW_MODE=func FLOW_CORNER=SS \
		CHECK_SDC=constraints/cxd_top.func$(REVISION_SDC).sdc CHECK_REPORT=$(CHECK_DIR)/flat_copies_bad \
		CHECK_FAULT=tests/checks/flat_parasitics_bad.tcl $(FLAT_RUN),a copy without parasitics,copies without parasitics: u_seg2)

# Checks on each level's final layout, the partition first, since the top's session adds its figures once
# for each copy.
# $(call level_check_rules,TARGET,PREFIX,SCRIPT)
define level_check_rules
$(1) $(1)-b0 $(1)-c0 $(1)-d0 $(1)-e0 $(1)-f0:
	@mkdir -p $$(CHECK_DIR)
	@rm -f $$(CHECK_DIR)/$(2).*.figures $$(CHECK_DIR)/$(2).pending
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		$$(call check_session,$$(CHECK_DIR)/$(2).$$$$level.log,$(2),CHECK_REVISION=$$(REVISION) \
			CHECK_FIGURES=$$(CHECK_DIR)/$(2).$$$$level.figures CHECK_PARTITION_FIGURES=$$(CHECK_DIR)/$(2).cxd_seg.figures \
			CHECK_PENDING=$$(CHECK_DIR)/$(2).pending \
			$$(call layout_check,$$$$level,$(3),$$(BUILD)/$$$${level}$$(REVISION_FOLDER)/finish.odb)) || status=1; \
	done; \
	$$(call check_result,$$@,$(2),$$(foreach level,$(CHECK_LEVELS),$$(CHECK_DIR)/$(2).$$(level).log))
endef
$(eval $(call level_check_rules,check-vt-share,vt,scripts/check_vt_share.tcl))

# The check must refuse a partition in which half the logic cells are SLVT.
check-vt-share-bad:
	@$(call refuse,check-vt-share-bad,vt,$(CHECK_DIR)/vt.bad.log,\
		$(call layout_check,cxd_seg,scripts/check_vt_share.tcl,tests/checks/vt_share_bad.def),half the cells in SLVT,over 32%)

$(eval $(call level_check_rules,check-utilization,utilization,scripts/check_utilization.tcl))

# The check must refuse a partition core that is nearly empty, and a top whose partitions stand 48 um apart
# with a buffer between them.
check-utilization-bad:
	@$(call refuse,check-utilization-bad,utilization,$(CHECK_DIR)/utilization.bad.log,\
		$(call layout_check,cxd_seg,scripts/check_utilization.tcl,tests/checks/utilization_bad.def),a nearly empty partition,planned 63%)
	@$(call refuse,check-utilization-bad,utilization,$(CHECK_DIR)/channel.bad.log,\
		$(call layout_check,cxd_top,scripts/check_utilization.tcl,tests/checks/channel_bad.def),a wide channel with a buffer in it,at most 12 um)

$(eval $(call level_check_rules,check-hold-buffers,hold,scripts/check_hold_buffers.tcl))

# The check must refuse a partition in which hold buffers take a quarter of the cell area.
check-hold-buffers-bad:
	@$(call refuse,check-hold-buffers-bad,hold,$(CHECK_DIR)/hold.bad.log,\
		$(call layout_check,cxd_seg,scripts/check_hold_buffers.tcl,tests/checks/hold_buffers_bad.def),a quarter of the area in hold buffers,not under 7%)

# clock skew and insertion delay of each level and mode at the slow and fast corners
check-clock-tree check-clock-tree-b0 check-clock-tree-c0 check-clock-tree-d0 check-clock-tree-e0 check-clock-tree-f0:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		for mode in $(CHECK_MODES); do \
			for corner in $(CHECK_CORNERS); do \
				$(call check_session,$(CHECK_DIR)/clock_tree.$$level.$$mode.$$corner.log,clock,FLOW_MODE=$$mode FLOW_CORNER=$$corner \
					CHECK_SDC=constraints/$$level.$$mode$(REVISION_SDC).sdc CHECK_PARTITION_VIEWS=$(BUILD)/cxd_seg$(REVISION_FOLDER)/views \
					$(call layout_check,$$level,scripts/check_clock_tree.tcl,$(BUILD)/$${level}$(REVISION_FOLDER)/final.v)) || status=1; \
			done; \
		done; \
	done; \
	$(call check_result,$@,clock,$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_tree.$(level).$(mode).$(corner).log))))

# The check must refuse a partition whose clock is declared on a port that reaches no clock pin.
check-clock-tree-bad:
	@$(call refuse,check-clock-tree-bad,clock,$(CHECK_DIR)/clock_tree.bad.log,FLOW_MODE=func FLOW_CORNER=SS \
		CHECK_SDC=tests/checks/clock_tree_bad.sdc \
		$(call layout_check,cxd_seg,scripts/check_clock_tree.tcl,$(BUILD)/cxd_seg/final.v),a clock on rst_n,no skew or insertion delay)

# The partition's run of C0 is B0's, and that of F0 is E0's.
IR_PARTITION_FOLDER = cxd_seg$(if $(filter C0,$(REVISION)),_b0,$(if $(filter F0,$(REVISION)),_e0,$(REVISION_FOLDER)))

# static drop of partition and top together, on each rail, from both levels' whole sign-off runs
check-ir-sum check-ir-sum-b0 check-ir-sum-c0 check-ir-sum-d0 check-ir-sum-e0 check-ir-sum-f0:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/ir_sum.pending
	@status=0; \
	$(call check_session,$(CHECK_DIR)/ir_sum.log,ir,python3 scripts/check_ir_sum.py --signoff $(CHECK_SIGNOFF) --layouts $(BUILD) \
		--folders $(IR_PARTITION_FOLDER) cxd_top$(REVISION_FOLDER) --pending $(CHECK_DIR)/ir_sum.pending) || status=1; \
	$(call check_result,$@,ir,$(CHECK_DIR)/ir_sum.log)

# The check must refuse sign-off reports in which the two levels' VDD drops add up to 3.3%, and a top run
# that stopped before its ir step.
check-ir-sum-bad:
	@$(call refuse,check-ir-sum-bad,ir,$(CHECK_DIR)/ir_sum.bad.log,\
		python3 scripts/check_ir_sum.py --signoff tests/checks/ir_sum_bad,drops that add up to 3.3%,over 3% on VDD)
	@$(call refuse,check-ir-sum-bad,ir,$(CHECK_DIR)/ir_sum.partial.log,\
		python3 scripts/check_ir_sum.py --signoff tests/checks/ir_sum_partial,a top run without its ir step,no whole sign-off run of cxd_top)

# ECO size of each B0 level against its A0 layout: instances added, resized and moved, with fill and tap
# cells left out, and no change to the clock network, flops, SRAMs or partitions. A session lists the A0
# instances first.
ECO_INVENTORY = CHECK_INVENTORY_OUT=$(CHECK_DIR)/eco.$(1).a0 \
	$(call layout_check,$(1),scripts/check_eco_size.tcl,$(BUILD)/$(1)/finish.odb)
check-eco-size-b0:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/eco.*.a0 $(CHECK_DIR)/eco.pending
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		$(call check_session,$(CHECK_DIR)/eco.$$level.a0.log,eco,$(call ECO_INVENTORY,$$level)) || status=1; \
		$(call check_session,$(CHECK_DIR)/eco.$$level.log,eco,CHECK_BASE_INVENTORY=$(CHECK_DIR)/eco.$$level.a0 \
			CHECK_PENDING=$(CHECK_DIR)/eco.pending \
			$(call layout_check,$$level,scripts/check_eco_size.tcl,$(BUILD)/$${level}$(REVISION_FOLDER)/finish.odb)) || status=1; \
	done; \
	$(call check_result,$@,eco,$(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/eco.$(level).log))

# Spare stage size of each D0 level against its start, B0's partition and C0's top: the plan's budget of
# cells, every one a spare, and nothing resized, moved or removed
D0_BASE_cxd_seg := cxd_seg_b0
D0_BASE_cxd_top := cxd_top_c0
D0_BASE_NAME_cxd_seg := B0
D0_BASE_NAME_cxd_top := C0
D0_ADDED_CELLS_cxd_seg := 924
D0_ADDED_CELLS_cxd_top := 1760
D0_SIZE = CHECK_START_NAME=$(D0_BASE_NAME_$(1)) CHECK_REVISED_NAME=D0 CHECK_ADDED_CELLS=$(D0_ADDED_CELLS_$(1)) \
	CHECK_ADDED_PREFIX=spare_
check-eco-size-d0:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/eco.*.start $(CHECK_DIR)/eco.pending
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	$(call check_session,$(CHECK_DIR)/eco.$(level).start.log,eco,CHECK_START_NAME=$(D0_BASE_NAME_$(level)) \
		CHECK_INVENTORY_OUT=$(CHECK_DIR)/eco.$(level).start \
		$(call layout_check,$(level),scripts/check_eco_size.tcl,$(BUILD)/$(D0_BASE_$(level))/finish.odb)) || status=1; \
	$(call check_session,$(CHECK_DIR)/eco.$(level).log,eco,$(call D0_SIZE,$(level)) \
		CHECK_BASE_INVENTORY=$(CHECK_DIR)/eco.$(level).start CHECK_PENDING=$(CHECK_DIR)/eco.pending \
		$(call layout_check,$(level),scripts/check_eco_size.tcl,$(BUILD)/$(level)_d0/finish.odb)) || status=1;) \
	$(call check_result,$@,eco,$(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/eco.$(level).log))

# The check must refuse the D0 partition with a buffer added that is not a spare, a start cell resized and
# another moved by one site.
ECO_D0_BAD_FAULTS := "1 added cells without the prefix spare_" "resized 1, none allowed" "moved 1, none allowed"
check-eco-size-d0-bad:
	@mkdir -p $(CHECK_DIR)
	@CHECK_START_NAME=B0 CHECK_INVENTORY_OUT=$(CHECK_DIR)/eco.bad.start \
		$(call layout_check,cxd_seg,scripts/check_eco_size.tcl,$(BUILD)/cxd_seg_b0/finish.odb) > $(CHECK_DIR)/eco.bad.start.log 2>&1 || \
		{ grep "^eco:" $(CHECK_DIR)/eco.bad.start.log; echo "$@: FAIL, no B0 inventory to compare with"; exit 1; }
	@$(call refuse,$@,eco,$(CHECK_DIR)/eco.bad.log,$(call D0_SIZE,cxd_seg) CHECK_BASE_INVENTORY=$(CHECK_DIR)/eco.bad.start \
		CHECK_FAULT=tests/checks/eco_size_d0_bad.tcl \
		$(call layout_check,cxd_seg,scripts/check_eco_size.tcl,$(BUILD)/cxd_seg_d0/finish.odb),a stage that adds a buffer and resizes and moves start cells,added cells without the prefix)
	@for fault in $(ECO_D0_BAD_FAULTS); do \
		if ! grep "^eco: FAIL " $(CHECK_DIR)/eco.bad.log | grep -qF "$$fault"; then \
			echo "$@: FAIL, the verdict does not name $$fault"; exit 1; \
		fi; \
		echo "$@: PASS, the verdict names $$fault"; \
	done

# The check must refuse the A0 partition against itself after an ECO that adds 4% and resizes 6% of the
# instances, resizes the clock root and moves a flop.
ECO_BAD_FAULTS := "resized 6.00% over 5%" "clock network resized 1 (clkbuf_0_core_clk)" "flops moved 1"
check-eco-size-bad:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/eco.cxd_seg.a0
	@$(call ECO_INVENTORY,cxd_seg) > $(CHECK_DIR)/eco.bad.a0.log 2>&1 || \
		{ grep "^eco:" $(CHECK_DIR)/eco.bad.a0.log; echo "$@: FAIL, no A0 inventory to compare with"; exit 1; }
	@$(call refuse,$@,eco,$(CHECK_DIR)/eco.bad.log,CHECK_BASE_INVENTORY=$(CHECK_DIR)/eco.cxd_seg.a0 \
		CHECK_FAULT=tests/checks/eco_size_bad.tcl \
		$(call layout_check,cxd_seg,scripts/check_eco_size.tcl,$(BUILD)/cxd_seg/finish.odb),an ECO that adds 4%,added 4.00% over 3%)
	@for fault in $(ECO_BAD_FAULTS); do \
		if ! grep "^eco: FAIL " $(CHECK_DIR)/eco.bad.log | grep -qF "$$fault"; then \
			echo "$@: FAIL, the verdict does not name $$fault"; exit 1; \
		fi; \
		echo "$@: PASS, the verdict names $$fault"; \
	done

# Swap stage size of each E0 level against D0: every resized cell in the stage's swap list, each a slower
# flavour of the same cell, and nothing added, moved or removed
E0_SIZE = CHECK_START_NAME=D0 CHECK_REVISED_NAME=E0 CHECK_SWAPS=$(BUILD)/$(1)_e0/swaps.csv
check-eco-size-e0:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/eco.*.start $(CHECK_DIR)/eco.pending
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	$(call check_session,$(CHECK_DIR)/eco.$(level).start.log,eco,CHECK_START_NAME=D0 \
		CHECK_INVENTORY_OUT=$(CHECK_DIR)/eco.$(level).start \
		$(call layout_check,$(level),scripts/check_eco_size.tcl,$(BUILD)/$(level)_d0/finish.odb)) || status=1; \
	$(call check_session,$(CHECK_DIR)/eco.$(level).log,eco,$(call E0_SIZE,$(level)) \
		CHECK_BASE_INVENTORY=$(CHECK_DIR)/eco.$(level).start CHECK_PENDING=$(CHECK_DIR)/eco.pending \
		$(call layout_check,$(level),scripts/check_eco_size.tcl,$(BUILD)/$(level)_e0/finish.odb)) || status=1;) \
	$(call check_result,$@,eco,$(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/eco.$(level).log))

# The check must refuse the E0 partition with a spare swapped, a listed cell put back to its D0 master and
# another cell moved by one site.
ECO_E0_BAD_FAULTS := "spare_0_inverter resized from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R but not listed" \
	"listed but unchanged" "moved 1, none allowed"
check-eco-size-e0-bad:
	@mkdir -p $(CHECK_DIR)
	@CHECK_START_NAME=D0 CHECK_INVENTORY_OUT=$(CHECK_DIR)/eco.bad.start \
		$(call layout_check,cxd_seg,scripts/check_eco_size.tcl,$(BUILD)/cxd_seg_d0/finish.odb) > $(CHECK_DIR)/eco.bad.start.log 2>&1 || \
		{ grep "^eco:" $(CHECK_DIR)/eco.bad.start.log; echo "$@: FAIL, no D0 inventory to compare with"; exit 1; }
	@$(call refuse,$@,eco,$(CHECK_DIR)/eco.bad.log,$(call E0_SIZE,cxd_seg) CHECK_BASE_INVENTORY=$(CHECK_DIR)/eco.bad.start \
		CHECK_FAULT=tests/checks/eco_size_e0_bad.tcl \
		$(call layout_check,cxd_seg,scripts/check_eco_size.tcl,$(BUILD)/cxd_seg_e0/finish.odb),a stage that swaps a spare and moves a cell,cells not swapped as listed)
	@for fault in $(ECO_E0_BAD_FAULTS); do \
		if ! grep "^eco: FAIL " $(CHECK_DIR)/eco.bad.log | grep -qF "$$fault"; then \
			echo "$@: FAIL, the verdict does not name $$fault"; exit 1; \
		fi; \
		echo "$@: PASS, the verdict names $$fault"; \
	done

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

# F0's top, with E0's partition views and B0's constraints
.PHONY: check-flow-cxd_top_f0
check-flow-cxd_top_f0: THREADS := 4
check-flow-cxd_top_f0:
	@mkdir -p $(CHECK_BUILD)
	@$(call check_session,$(CHECK_BUILD)/flow.cxd_top_f0.log,flow,FLOW_BUILD=$(BUILD)/cxd_top_f0 \
		FLOW_PARTITION_VIEWS=$(BUILD)/cxd_seg_e0/views CHECK_SDC_SUFFIX=.b0 \
		$(call layout_check,cxd_top,scripts/check_flow.tcl,$(BUILD)/cxd_top_f0/finish.odb)) \
		&& grep -q "^flow: PASS " $(CHECK_BUILD)/flow.cxd_top_f0.log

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

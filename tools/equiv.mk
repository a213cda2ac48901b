# Equivalence of each level's last netlist with its RTL

EQUIV_BUILD := build/equiv
EQUIV_CPUS ?= 7-10
EQUIV_PIN := taskset -c $(EQUIV_CPUS)
EQUIV_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# Boxes that each proof must compare at their pins: the SRAMs, and at the top the partitions too.
EQUIV_BOXES_cxd_seg := 4
EQUIV_BOXES_cxd_top := 7

.PHONY: equiv equiv-bad equiv-b0 equiv-b0-bad
equiv: $(foreach level,$(LEVELS),equiv-$(level))
equiv-b0: $(foreach level,$(LEVELS),equiv-$(level)_b0)

# The checker refuses a path through a symbolic link, and build/ may be one, so it runs in the real folder.
# $(call equiv_folder,NAME)
equiv_folder = $$(mkdir -p $(EQUIV_BUILD)/$(1) && cd $(EQUIV_BUILD)/$(1) && pwd -P)

# Prepare the inputs and run the checker in a work folder; the status is left in the shell variable status.
# $(call equiv_run,LEVEL,WORK_DIR,PREPARE_OPTIONS,FLOW_FOLDER[,RTL_FILES])
define equiv_run
$(EQUIV_PIN) tclsh tools/eqcheck/prepare.tcl $(3) $(1) $(BUILD)/$(or $(4),$(1)) $(2) $(or $(5),$(EQUIV_RTL)) \
	|| { echo "$@: FAIL, the job could not be prepared"; exit 1; }; \
echo "equiv: eqcheck on $(or $(4),$(1))"; \
status=0; \
( cd $(2) && $(call timed,eqcheck) $(EQUIV_PIN) eqcheck --config job.yaml > eqcheck.out 2>&1 ) || status=$$?; \
grep -h "Found difference for\|Verdict:" $(2)/eqcheck.out | sed 's/^.*\] //' | tee -a $(2)/equiv.log; \
echo "eqcheck took $$(tail -1 $(2)/eqcheck.time)" | tee -a $(2)/equiv.log
endef

# Give the verdict of one proof from the checker's status.
# $(call equiv_verdict,TARGET,LEVEL,WORK_DIR)
define equiv_verdict
case $$status in \
0) if grep -q "boxes, compared at their pins alone: $(EQUIV_BOXES_$(2))\b" $(3)/eqcheck.out; then \
	echo "$(1): PASS, the netlist is equal to the RTL"; \
   else \
	echo "$(1): FAIL, the proof did not compare the $(EQUIV_BOXES_$(2)) boxes at their pins"; exit 1; \
   fi ;; \
1) echo "$(1): FAIL, the netlist differs from the RTL, see $(3)/eqcheck.log"; exit 1 ;; \
2) echo "$(1): FAIL, no answer (exit 2), which is no proof"; exit 1 ;; \
*) echo "$(1): FAIL, eqcheck refused the job or could not run (exit $$status)"; exit 1 ;; \
esac
endef

.PHONY: $(foreach level,$(LEVELS),equiv-$(level) equiv-$(level)_b0)
$(foreach level,$(LEVELS),equiv-$(level)): equiv-%:
	@work=$(call equiv_folder,$*); \
	$(call equiv_run,$*,$$work); \
	$(call equiv_verdict,$@,$*,$$work)

# B0 levels: the ECO's routed netlist in LEVEL_b0 against the unchanged RTL, with the hints of the A0
# synthesis, since the ECO changes no logic
$(foreach level,$(LEVELS),equiv-$(level)_b0): equiv-%_b0:
	@work=$(call equiv_folder,$*_b0); \
	$(call equiv_run,$*,$$work,-synthesis $(BUILD)/$*,$*_b0); \
	$(call equiv_verdict,$@,$*,$$work)

# The checker must refuse the partition's last netlist with one AND2 turned into an OR2, and the B0
# partition's routed netlist with the same change.
# $(call equiv_refuse,TARGET)
define equiv_refuse
case $$status in \
1) echo "$(1): PASS, eqcheck refused the changed netlist, as it must" ;; \
0) echo "$(1): FAIL, eqcheck passed the changed netlist"; exit 1 ;; \
2) echo "$(1): FAIL, no answer (exit 2) where a difference was due"; exit 1 ;; \
*) echo "$(1): FAIL, eqcheck refused the job or could not run (exit $$status)"; exit 1 ;; \
esac
endef

equiv-bad:
	@work=$(call equiv_folder,bad); \
	$(call equiv_run,cxd_seg,$$work,-mutate); \
	$(call equiv_refuse,$@)

equiv-b0-bad:
	@work=$(call equiv_folder,bad_b0); \
	$(call equiv_run,cxd_seg,$$work,-mutate -synthesis $(BUILD)/cxd_seg,cxd_seg_b0); \
	$(call equiv_refuse,$@)

# C0: the ECO's routed netlist against the patched RTL, and the same netlist with the window gate of pattern 0's
# difference turned from NOR3 into OR3, which the checker must refuse. The hints come from the synthesis of the patched RTL: with those of A0's synthesis,
# whose RTL differs in the classifier, the checker paired no registers and ended without an answer.
.PHONY: equiv-c0 equiv-c0-bad
equiv-c0: $(C0_SOURCE)/patched.stamp $(BUILD)/cxd_top_c0_synth/netlist.v $(BUILD)/cxd_top_c0/final.v
	@work=$(call equiv_folder,cxd_top_c0); \
	$(call equiv_run,cxd_top,$$work,-synthesis $(BUILD)/cxd_top_c0_synth,cxd_top_c0,$(C0_RTL)); \
	$(call equiv_verdict,$@,cxd_top,$$work)

# The changed gate feeds registers only, and at the top the checker then ends without an answer after about
# 7 minutes (exit 2) instead of naming the difference, so either refusal counts here; only a pass fails.
equiv-c0-bad: $(C0_SOURCE)/patched.stamp $(BUILD)/cxd_top_c0_synth/netlist.v $(BUILD)/cxd_top_c0/final.v
	@work=$(call equiv_folder,bad_c0); \
	$(call equiv_run,cxd_top,$$work,-mutate-instance c0_state0_window OR3x1 -synthesis $(BUILD)/cxd_top_c0_synth,cxd_top_c0,$(C0_RTL)); \
	case $$status in \
	1) echo "$@: PASS, eqcheck refused the changed netlist with a difference" ;; \
	2) echo "$@: PASS, eqcheck gave no proof of the changed netlist (exit 2), so equiv-c0 fails on it" ;; \
	0) echo "$@: FAIL, eqcheck passed the changed netlist"; exit 1 ;; \
	*) echo "$@: FAIL, eqcheck refused the job or could not run (exit $$status)"; exit 1 ;; \
	esac

# D0: each level's routed netlist with its spares, the partition against its unchanged RTL with the hints of
# A0's synthesis, and the top against C0's patched RTL with the hints of its synthesis. The spares' outputs
# are open, so they add no compared point. The bad input is the D0 partition with one AND2 of the logic,
# not a spare, turned into an OR2.
.PHONY: equiv-d0 equiv-d0-bad equiv-cxd_seg_d0 equiv-cxd_top_d0
equiv-d0: equiv-cxd_seg_d0 equiv-cxd_top_d0

equiv-cxd_seg_d0: $(BUILD)/cxd_seg_d0/final.v
	@work=$(call equiv_folder,cxd_seg_d0); \
	$(call equiv_run,cxd_seg,$$work,-synthesis $(BUILD)/cxd_seg,cxd_seg_d0); \
	$(call equiv_verdict,$@,cxd_seg,$$work)

equiv-cxd_top_d0: $(C0_SOURCE)/patched.stamp $(BUILD)/cxd_top_c0_synth/netlist.v $(BUILD)/cxd_top_d0/final.v
	@work=$(call equiv_folder,cxd_top_d0); \
	$(call equiv_run,cxd_top,$$work,-synthesis $(BUILD)/cxd_top_c0_synth,cxd_top_d0,$(C0_RTL)); \
	$(call equiv_verdict,$@,cxd_top,$$work)

equiv-d0-bad: $(BUILD)/cxd_seg_d0/final.v
	@work=$(call equiv_folder,bad_d0); \
	$(call equiv_run,cxd_seg,$$work,-mutate -synthesis $(BUILD)/cxd_seg,cxd_seg_d0); \
	$(call equiv_refuse,$@)

# E0: each level's netlist after the threshold swaps, against the same RTL and hints as D0. A swap changes
# no function, so the proofs are D0's. The bad input is the E0 partition with one AND2 of the logic turned
# into an OR2.
.PHONY: equiv-e0 equiv-e0-bad equiv-cxd_seg_e0 equiv-cxd_top_e0
equiv-e0: equiv-cxd_seg_e0 equiv-cxd_top_e0

equiv-cxd_seg_e0: $(BUILD)/cxd_seg_e0/final.v
	@work=$(call equiv_folder,cxd_seg_e0); \
	$(call equiv_run,cxd_seg,$$work,-synthesis $(BUILD)/cxd_seg,cxd_seg_e0); \
	$(call equiv_verdict,$@,cxd_seg,$$work)

equiv-cxd_top_e0: $(C0_SOURCE)/patched.stamp $(BUILD)/cxd_top_c0_synth/netlist.v $(BUILD)/cxd_top_e0/final.v
	@work=$(call equiv_folder,cxd_top_e0); \
	$(call equiv_run,cxd_top,$$work,-synthesis $(BUILD)/cxd_top_c0_synth,cxd_top_e0,$(C0_RTL)); \
	$(call equiv_verdict,$@,cxd_top,$$work)

equiv-e0-bad: $(BUILD)/cxd_seg_e0/final.v
	@work=$(call equiv_folder,bad_e0); \
	$(call equiv_run,cxd_seg,$$work,-mutate -synthesis $(BUILD)/cxd_seg,cxd_seg_e0); \
	$(call equiv_refuse,$@)

# F0: the top laid out again from the patched RTL, after its ECO, against that RTL with the hints of its own synthesis. The
# bad input is the same netlist with one AND2 of the logic turned into an OR2. At C0's top the checker ended
# without an answer on such a change (exit 2), which fails equiv-f0 as well, so either refusal counts here.
.PHONY: equiv-f0 equiv-f0-bad
equiv-f0: $(F0_SOURCE)/patched.stamp $(BUILD)/cxd_top_f0/final.v
	@work=$(call equiv_folder,cxd_top_f0); \
	$(call equiv_run,cxd_top,$$work,-synthesis $(BUILD)/cxd_top_f0_base,cxd_top_f0,$(F0_RTL)); \
	$(call equiv_verdict,$@,cxd_top,$$work)

equiv-f0-bad: $(F0_SOURCE)/patched.stamp $(BUILD)/cxd_top_f0/final.v
	@work=$(call equiv_folder,bad_f0); \
	$(call equiv_run,cxd_top,$$work,-mutate -synthesis $(BUILD)/cxd_top_f0_base,cxd_top_f0,$(F0_RTL)); \
	case $$status in \
	1) echo "$@: PASS, eqcheck refused the changed netlist with a difference" ;; \
	2) echo "$@: PASS, eqcheck gave no proof of the changed netlist (exit 2), so equiv-f0 fails on it" ;; \
	0) echo "$@: FAIL, eqcheck passed the changed netlist"; exit 1 ;; \
	*) echo "$@: FAIL, eqcheck refused the job or could not run (exit $$status)"; exit 1 ;; \
	esac

# Equivalence of each level's last netlist with its RTL

EQUIV_BUILD := build/equiv
EQUIV_CPUS ?= 7-10
EQUIV_PIN := taskset -c $(EQUIV_CPUS)
EQUIV_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# Boxes that each proof must compare at their pins: the SRAMs, and at the top the partitions too.
EQUIV_BOXES_cxd_seg := 4
EQUIV_BOXES_cxd_top := 7

.PHONY: equiv equiv-bad
equiv: $(foreach level,$(LEVELS),equiv-$(level))

# The checker refuses a path through a symbolic link, and build/ may be one, so it runs in the real folder.
# $(call equiv_folder,NAME)
equiv_folder = $$(mkdir -p $(EQUIV_BUILD)/$(1) && cd $(EQUIV_BUILD)/$(1) && pwd -P)

# Prepare the inputs and run the checker in a work folder; the status is left in the shell variable status.
# $(call equiv_run,LEVEL,WORK_DIR,PREPARE_OPTIONS)
define equiv_run
$(EQUIV_PIN) tclsh tools/eqcheck/prepare.tcl $(3) $(1) $(BUILD)/$(1) $(2) $(EQUIV_RTL) || exit 1; \
echo "equiv: eqcheck on $(1)"; \
status=0; \
( cd $(2) && $(call timed,eqcheck) $(EQUIV_PIN) eqcheck --config job.yaml > eqcheck.out 2>&1 ) || status=$$?; \
grep -h "Found difference for\|Verdict:" $(2)/eqcheck.out | sed 's/^.*\] //' | tee -a $(2)/equiv.log; \
echo "eqcheck took $$(tail -1 $(2)/eqcheck.time)" | tee -a $(2)/equiv.log
endef

.PHONY: $(foreach level,$(LEVELS),equiv-$(level))
$(foreach level,$(LEVELS),equiv-$(level)): equiv-%:
	@work=$(call equiv_folder,$*); \
	$(call equiv_run,$*,$$work); \
	case $$status in \
	0) if grep -q "boxes, compared at their pins alone: $(EQUIV_BOXES_$*)\b" $$work/eqcheck.out; then \
		echo "equiv-$*: PASS, the netlist is equal to the RTL"; \
	   else \
		echo "equiv-$*: FAIL, the proof did not compare the $(EQUIV_BOXES_$*) boxes at their pins"; exit 1; \
	   fi ;; \
	1) echo "equiv-$*: FAIL, the netlist differs from the RTL, see $$work/eqcheck.log"; exit 1 ;; \
	2) echo "equiv-$*: FAIL, no answer (exit 2), which is no proof"; exit 1 ;; \
	*) echo "equiv-$*: FAIL, eqcheck refused the job or could not run (exit $$status)"; exit 1 ;; \
	esac

# The checker must refuse the partition's last netlist with one AND2 turned into an OR2.
equiv-bad:
	@work=$(call equiv_folder,bad); \
	$(call equiv_run,cxd_seg,$$work,-mutate); \
	case $$status in \
	1) echo "equiv-bad: PASS, eqcheck refused the changed netlist, as it must" ;; \
	0) echo "equiv-bad: FAIL, eqcheck passed the changed netlist"; exit 1 ;; \
	2) echo "equiv-bad: FAIL, no answer (exit 2) where a difference was due"; exit 1 ;; \
	*) echo "equiv-bad: FAIL, eqcheck refused the job or could not run (exit $$status)"; exit 1 ;; \
	esac

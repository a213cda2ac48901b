# Leakage by cell class and threshold flavour

# Keep the including makefile's default goal, since this file may come before its first rule.
LEAKAGE_GOAL := $(.DEFAULT_GOAL)

LEAKAGE_DIR := build/checks/leakage
LEAKAGE_KIT := $(FLOW_HOME)/platforms/asap7
LEAKAGE_LEVELS := cxd_seg cxd_top
LEAKAGE_SRAMS := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32
LEAKAGE_PARTITION := cxd_seg
LEAKAGE_LEF := $(foreach vt,R L SL,$(LEAKAGE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The table reads the five libraries of each flavour that the flow reads (flow/asap7.tcl). The kit's FAKE flop
# libraries are left out, since no step reads them and their cells have no macro in the three cell LEFs.
LEAKAGE_TABLE := $(LEAKAGE_DIR)/flavour_table.tsv
LEAKAGE_LIBERTY := $(foreach corner,TT SS,$(foreach vt,RVT LVT SLVT,\
	$(LEAKAGE_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(LEAKAGE_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
	$(LEAKAGE_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(LEAKAGE_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(LEAKAGE_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: flavour-table leakage-d0 leakage-e0 check-flavour-lef check-flavour-lef-bad

# leakage and delay of every master at TT and SS
$(LEAKAGE_TABLE): scripts/flavour_table.py $(LEAKAGE_LIBERTY)
	@mkdir -p $(LEAKAGE_DIR)
	@/usr/bin/python3 scripts/flavour_table.py --out $@ $(LEAKAGE_LIBERTY) > $(LEAKAGE_DIR)/flavour_table.log 2>&1 || \
		{ grep "FAIL" $(LEAKAGE_DIR)/flavour_table.log | head -5; echo "flavour-table: FAIL"; exit 1; }

flavour-table: $(LEAKAGE_TABLE)
	@grep "^table: [0-9]* masters\|^table: delay\|^table: flavour\|without a delay" $(LEAKAGE_DIR)/flavour_table.log
	@echo "$@: PASS $$(($$(wc -l < $(LEAKAGE_TABLE)) - 1)) masters in $(LEAKAGE_TABLE)"

# Leakage of each level of a revision from its sign-off power report and final DEF, then of the block: the top
# and every copy of the partition. A revision given a second one to compare with shows the ratio at both
# corners. The reports stand as sign-off left them, and nothing is rebuilt.
# $(call leakage_rules,TARGET,REVISION,EARLIER_REVISION)
define leakage_rules
$(1): $(LEAKAGE_TABLE)
	@mkdir -p $(LEAKAGE_DIR)
	@status=0; \
	for level in $(LEAKAGE_LEVELS); do \
		name=$$$${level}_$(2); \
		{ /usr/bin/python3 scripts/leakage_report.py level --level $$$$name \
			--power build/signoff/$$$$name/power/instances.tsv --signoff-report build/signoff/$$$$name/report.json \
			--def $$(BUILD)/$$$$name/final.def --table $(LEAKAGE_TABLE) --lef $(LEAKAGE_LEF) \
			--srams $(LEAKAGE_SRAMS) --partitions $(LEAKAGE_PARTITION) --figures $(LEAKAGE_DIR)/$(2).$$$$level.figures \
			$(if $(3),--compare $(LEAKAGE_DIR)/$(3).$$$$level.figures --max-ratio $(LEAKAGE_MAX_RATIO)) 2>&1; } \
			| tee $(LEAKAGE_DIR)/$(2).$$$$level.log | grep -v "^leakage: reading\|^leakage: .*masters$$$$\|LEF files$$$$"; \
		grep -q "^leakage: PASS" $(LEAKAGE_DIR)/$(2).$$$$level.log || status=1; \
	done; \
	if [ $$$$status = 0 ]; then \
		/usr/bin/python3 scripts/leakage_report.py block --level block_$(2) \
			--top $(LEAKAGE_DIR)/$(2).cxd_top.figures --partition $(LEAKAGE_DIR)/$(2).cxd_seg.figures \
			--figures $(LEAKAGE_DIR)/$(2).block.figures \
			$(if $(3),--compare $(LEAKAGE_DIR)/$(3).block.figures --max-ratio $(LEAKAGE_MAX_RATIO)) \
			> $(LEAKAGE_DIR)/$(2).block.log 2>&1 || status=1; \
		cat $(LEAKAGE_DIR)/$(2).block.log; \
	fi; \
	if [ $$$$status = 0 ]; then \
		echo "$$@: PASS $$$$(sed -n 's/^leakage: PASS //p' $(LEAKAGE_DIR)/$(2).block.log)"; \
	else \
		echo "$$@: FAIL, see $(LEAKAGE_DIR)/$(2).*.log"; \
	fi; \
	exit $$$$status
endef
# E0 must bring standard-cell leakage at TT to at most 60% of D0's, at each level and for the block.
LEAKAGE_MAX_RATIO := 0.60
$(eval $(call leakage_rules,leakage-d0,d0,))
$(eval $(call leakage_rules,leakage-e0,e0,d0))

# E0 compares with D0's figures, so they must stand first.
leakage-e0: | $(LEAKAGE_DIR)/d0.cxd_seg.figures
$(LEAKAGE_DIR)/d0.cxd_seg.figures:
	@echo "leakage-e0: FAIL, no D0 figures in $(LEAKAGE_DIR), run make leakage-d0 first"; exit 1

# footprints of every flavour of each cell in the kit's LEFs
check-flavour-lef:
	@mkdir -p $(LEAKAGE_DIR)
	@status=0; \
	/usr/bin/python3 scripts/check_flavour_lef.py $(LEAKAGE_LEF) > $(LEAKAGE_DIR)/flavour_lef.log 2>&1 || status=$$?; \
	grep "^lef: DIFF" $(LEAKAGE_DIR)/flavour_lef.log | head -20; \
	grep -v "^lef: DIFF" $(LEAKAGE_DIR)/flavour_lef.log; \
	if [ $$status = 0 ]; then echo "$@: PASS"; \
	else echo "$@: FAIL, exit $$status, log in $(LEAKAGE_DIR)/flavour_lef.log"; fi; \
	exit $$status

# The check must refuse the RVT LEF with one pin rectangle of INVx1 moved by one grid step, naming that macro,
# both over all bases and when only the macro and its LVT twin are listed. A list without the macro must pass.
LEAKAGE_BAD_MACRO := INVx1_ASAP7_75t_R
LEAKAGE_BAD_DIR := $(LEAKAGE_DIR)/flavour_lef_bad
LEAKAGE_BAD_LEF := $(LEAKAGE_BAD_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(filter-out %_R_1x_220121a.lef,$(LEAKAGE_LEF))
check-flavour-lef-bad:
	@mkdir -p $(LEAKAGE_BAD_DIR)
	@/usr/bin/python3 tests/checks/flavour_lef_bad.py --macro $(LEAKAGE_BAD_MACRO) \
		$(LEAKAGE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(LEAKAGE_BAD_DIR)/asap7sc7p5t_28_R_1x_220121a.lef || \
		{ echo "$@: FAIL, no bad LEF written"; exit 1; }
	@printf '%s\n' $(LEAKAGE_BAD_MACRO) $(LEAKAGE_BAD_MACRO:_R=_L) > $(LEAKAGE_BAD_DIR)/masters.txt
	@printf '%s\n' BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L > $(LEAKAGE_BAD_DIR)/others.txt
	@for listing in all masters; do \
		options=$$([ $$listing = all ] || echo --masters $(LEAKAGE_BAD_DIR)/$$listing.txt); \
		label=$$([ $$listing = all ] && echo "every base" || echo "listed masters"); \
		status=0; \
		/usr/bin/python3 scripts/check_flavour_lef.py $$options $(LEAKAGE_BAD_LEF) \
			> $(LEAKAGE_BAD_DIR)/$$listing.log 2>&1 || status=$$?; \
		grep "^lef: DIFF" $(LEAKAGE_BAD_DIR)/$$listing.log | head -2; \
		grep "^check:" $(LEAKAGE_BAD_DIR)/$$listing.log; \
		if [ $$status != 1 ]; then \
			echo "$@: FAIL, the check gave exit $$status on the moved pin ($$label), not 1"; exit 1; \
		fi; \
		if ! grep -q "^lef: DIFF .*$(LEAKAGE_BAD_MACRO)\b" $(LEAKAGE_BAD_DIR)/$$listing.log || \
			! grep -q "^check: FAIL .*$(LEAKAGE_BAD_MACRO:_R=)" $(LEAKAGE_BAD_DIR)/$$listing.log; then \
			echo "$@: FAIL, the check refused the LEF without naming $(LEAKAGE_BAD_MACRO) ($$label)"; exit 1; \
		fi; \
		echo "$@: PASS, the check refused the moved pin of $(LEAKAGE_BAD_MACRO) ($$label), as it must"; \
	done
	@/usr/bin/python3 scripts/check_flavour_lef.py --masters $(LEAKAGE_BAD_DIR)/others.txt $(LEAKAGE_BAD_LEF) \
		> $(LEAKAGE_BAD_DIR)/others.log 2>&1 || \
		{ tail -2 $(LEAKAGE_BAD_DIR)/others.log; echo "$@: FAIL, the check refused masters that the fault misses"; exit 1; }
	@tail -1 $(LEAKAGE_BAD_DIR)/others.log
	@echo "$@: PASS, the check passed BUFx2 alone, which the fault misses"

.DEFAULT_GOAL := $(LEAKAGE_GOAL)

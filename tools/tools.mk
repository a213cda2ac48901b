# Tool command lines of the flow

# Every tool runs on 8 threads pinned to a fixed set of cores.
THREADS := 8
FLOW_CPUS ?= 7-14
PIN := taskset -c $(FLOW_CPUS)

# Run time and peak memory of each step go beside its log.
# $(call timed,LOG_BASE)
timed = /usr/bin/time -f '%e s wall, %M KB peak' -o $(1).time

# Synthesis of one level.
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
define synthesize
$(call timed,$(2)/synth) $(PIN) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }
endef

# One layout stage, a script of flow/ on the level's database.
# $(call layout,LEVEL,BUILD_DIR,STAGE,NETLIST,SDC)
define layout
FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_NETLIST=$(4) FLOW_SDC=$(5) FLOW_HOOKS=tools/layout_hooks.tcl \
	$(call timed,$(2)/$(3)) $(PIN) laypnr -threads $(THREADS) -no_splash -exit flow/$(3).tcl > $(2)/$(3).log 2>&1 \
	|| { tail -20 $(2)/$(3).log; exit 1; }
endef

# A layout script outside the flow's stages, such as an ECO, on a level's database.
# $(call layout_script,LEVEL,BUILD_DIR,SCRIPT,LOG_BASE,NETLIST,SDC)
define layout_script
FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_NETLIST=$(5) FLOW_SDC=$(6) FLOW_HOOKS=tools/layout_hooks.tcl \
	$(call timed,$(2)/$(4)) $(PIN) laypnr -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(4).log 2>&1 \
	|| { tail -20 $(2)/$(4).log; exit 1; }
endef

# A check script of scripts/ on a level's layout.
# $(call layout_check,LEVEL,SCRIPT,LAYOUT)
define layout_check
FLOW_LEVEL=$(1) FLOW_LAYOUT=$(3) $(PIN) laypnr -threads $(THREADS) -no_splash -exit $(2)
endef

# Four-state simulation of a file list, with the cells' timing checks and path delays off. The log is kept
# beside the run, and the simulator's exit status is the make step's.
# $(call simulate,FILE_LIST,TOP,LOG)
SIM_THREADS := 4
define simulate
rm -f $(3).status; { $(PIN) poppy sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) 2>&1; echo $$? > $(3).status; } | tee $(3); test "$$(cat $(3).status)" = 0
endef

# Tool command lines of the C0 ECO

# The C0 ECO takes the layout hooks and hooks of its own for editing a routed netlist.
ECO_COMMON := tools/eco.mk tools/eco_hooks.tcl

# $(call eco_script,LEVEL,BUILD_DIR,SCRIPT,LOG_BASE,NETLIST,SDC)
define eco_script
FLOW_ECO_HOOKS=tools/eco_hooks.tcl $(call layout_script,$(1),$(2),$(3),$(4),$(5),$(6))
endef

# A simulation run with plusargs, four-state, with its log kept and the simulator's exit status as the step's.
# $(call simulate_test,FILE_LIST,TOP,LOG,PLUSARGS)
define simulate_test
rm -f $(3).status; { $(PIN) poppy sim --threads $(SIM_THREADS) -f $(1) --top $(2) $(4) 2>&1; echo $$? > $(3).status; } | tee $(3); test "$$(cat $(3).status)" = 0
endef

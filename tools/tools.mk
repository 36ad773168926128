# Tool layer: the commands behind synthesis, layout, simulation and equivalence

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Layout scripts source the tool's own settings from here at named points
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# Reports that quote a figure beside sign-off's time as sign-off does, with
# the settings from here
export REPORT_HOOKS := $(CURDIR)/tools/report_hooks

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,MACRO_LIBS)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5)

# $(call layout,SCRIPT)
layout = $(LAYPNR) -exit $(1)

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# $(call prove,TOP,FILE_LIST,NETLIST,HINTS_DIR,WORK_DIR,CLOCKS,HELD_PORTS,SCAN_OUTPUTS,MACRO_LIBS)
prove = THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) $(5) '$(6)' '$(7)' '$(8)' $(9)

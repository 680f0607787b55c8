#------------------------------------------------------------------------------
# tools.mk  Tool commands and options for every flow step
#------------------------------------------------------------------------------

# Layout results depend on the thread count, so every build, CI included,
# runs at the same count unless told otherwise.
THREADS          ?= 8

#==============================================================================
# Synthesis
#==============================================================================
SYNTH_EXE        ?= gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_EFFORT ?= medium
SYNTH_CMD         = $(SYNTH_EXE) $(SYNTHESIS_SCRIPT) threads=$(THREADS) effort=$(SYNTHESIS_EFFORT)

#==============================================================================
# Place and route
#==============================================================================
# The layout flow takes this binary in place of the stock one.
PNR_EXE          ?= $(shell command -v laypnr)
PNR_CMD           = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Repair rounds of the layout tool's own, sourced by the repair stage
PNR_ROUTE_REPAIR := tools/hooks/route_repair.tcl

# Abstract of a routed block, sourced by the views stage
PNR_ABSTRACT     := tools/hooks/abstract.tcl

# Variables of the layout tool's own, passed to every layout stage. The top
# meets its port paths into the merges only at the higher effort.
PNR_EFFORT_brent_vde := high
PNR_EFFORT       ?= $(or $(PNR_EFFORT_$(LEVEL)),normal)
PNR_FLOW_VARS     = OR_ARGS='-effort $(PNR_EFFORT)'

#==============================================================================
# Simulation
#==============================================================================
SIM_EXE          ?= poppy
SIM_CMD           = $(SIM_EXE) sim --threads $(THREADS)
SIM_FOUR_STATE    = $(SIM_CMD)

# Four-state run of a file list; exits non-zero on an $$error or a failed
# assertion (make -f tools/tools.mk sim-four-state SIM_FILELIST=.. SIM_TOP=..).
SIM_BUILD        ?= build/sim
SIM_SEED         ?= 1
.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(SIM_BUILD)
	$(SIM_CMD) -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED) --cache $(SIM_BUILD)

#==============================================================================
# Equivalence
#==============================================================================
EQUIV_EXE        ?= eqcheck
EQUIV_WALL_S     ?= 1800
EQUIV_RUN         = THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) SYNTH_EXE=$(SYNTH_EXE) \
                    EQUIV_EXE=$(EQUIV_EXE) tools/eqcheck.sh

#==============================================================================
# Versions
#==============================================================================
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version 2>&1 | head -1
	@$(PNR_EXE) -version 2>&1 | head -1
	@$(SIM_EXE) --version 2>&1 | head -1
	@$(EQUIV_EXE) --version 2>&1 | head -1

# Prints one variable, for scripts that need a command line (make print-SIM_CMD).
print-%:
	@echo '$($*)'

# ===========================================================================
# tools.mk : tool commands for the make flow
# ===========================================================================

TOOLS_DIR ?= tools

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

SYNTH_CMD    := gatesyn
PNR_CMD      = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM_CMD      := poppy sim
EQUIV_CMD    := eqcheck
SIGNOFF_CMD  := signoff

# signoff's port-budget helper, which the constraints source
SIGNOFF_SDC_DIR := /opt/signoff

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,RTL,SDC,BLACKBOXES,LIBERTY,OUT_DIR[,PARAMETERS])
# BLACKBOXES and PARAMETERS may be empty. The log goes to OUT_DIR/synth.log.
synthesize = mkdir -p $(6) && env \
    SYN_TOP='$(strip $(1))' SYN_RTL='$(strip $(2))' SYN_SDC='$(strip $(3))' \
    SYN_BLACKBOX='$(strip $(4))' SYN_LIBS='$(strip $(5))' SYN_OUT='$(strip $(6))' \
    SYN_PARAMS='$(strip $(7))' SYN_THREADS='$(THREADS)' SYN_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
    SYN_DONT_USE='$(strip $(DONT_USE))' SYN_KEEP_CELLS='$(strip $(KEEP_CELLS))' \
    $(SYNTH_CMD) $(TOOLS_DIR)/synth.tcl > $(6)/synth.log 2>&1 \
    || { tail -20 $(6)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# $(call run_pnr,SCRIPT,LOG): the script reads its settings from the environment
run_pnr = $(PNR_CMD) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Procs that the flow scripts call for the router's own settings
export PNR_HOOKS := $(abspath $(TOOLS_DIR)/pnr_hooks.tcl)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call equivalence,TOP,RTL,NETLIST,STAGES,LIBERTY,WORK_DIR,CLOCKS,REMOVED_PORTS)
equivalence = python3 $(TOOLS_DIR)/equiv.py --top '$(strip $(1))' --rtl '$(strip $(2))' \
    --netlist '$(strip $(3))' --stages '$(strip $(4))' --libs '$(strip $(5))' \
    --work '$(strip $(6))' --clocks '$(strip $(7))' --remove '$(strip $(8))' \
    --threads '$(THREADS)' --wall '$(EQUIV_WALL_S)'

EQUIV_WALL_S ?= 1800

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_THREADS ?= 1
SIM_SEED    ?= 1

# $(call simulate,TOP,FILES,LIBRARIES,LOG[,GATE][,DEFINES]): four-state run
# of TOP, every register starting unknown. Modules in LIBRARIES are never
# tops. A non-empty GATE turns the cell models' path delays and timing
# checks off. Each word of DEFINES is a macro defined for every file. The
# run exits 1 on $error or a failed assertion.
simulate = $(SIM_CMD) --top $(strip $(1)) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
    --timescale 1ns/1ps $(if $(strip $(5)),-nospecify)$(foreach define,$(6), -D $(define)) \
    $(addprefix -v ,$(3)) $(2) > $(4) 2>&1

# $(call sim_assertion_failed,LOG,FILE,LINE): prints the log lines of failed
# assertions at that line of an RTL file, and fails when there are none
sim_assertion_failed = grep "$(strip $(2)):$(strip $(3)): \[ProcAssertFail\]" $(1)

# ===========================================================================
# gates.mk : register clock gate activity, table and identity checks
# ===========================================================================

# The 16-tap part was made from gated sources, so no ungated RTL of it
# exists. Its identity reference is its own RTL as first committed.
ifeq ($(PART),ddc16)
GATE_DIR       := $(BUILD)/gates/$(TOP_NAME)
GATE_REFERENCE ?= 63f8bba
GATE_PORT_MEND := tests/sim/identity_port_ddc16.patch
else
GATE_DIR       := $(BUILD)/gates
GATE_REFERENCE ?= 8f99232
GATE_PORT_MEND := tests/sim/identity_port.patch
endif
GATE_ACTIVITY  := $(GATE_DIR)/activity.log
GATE_TABLE     := doc/gate_table.rst
GATE_RUNS       = $(patsubst +test=%,%,$(SIM_RUNS))

# Sign-off's band and top own-cell power of release 1.2 at SS (mW)
GATE_BAND_MW := 4.2422
GATE_TOP_MW  := 2.6875

.PHONY: gate-activity gate-activity-case gate-table gate-table-case gate-identity gate-identity-case gate-checks

# ---------------------------------------------------------------------------
# Enable activity on the workload
# ---------------------------------------------------------------------------

# The testbench's workload run with a probe bound to every clock gate. The
# run must pass and every register gate must report.
gate-activity: $(SIM_SRAM_STORE) $(SIM_SOURCES)
	@mkdir -p $(GATE_DIR)
	@status=0; \
	$(call simulate,ddc_tb,$(SIM_RTL) $(BENCH_FILES) tests/sim/gate_activity.sv +test=workload, \
	    $(SIM_RTL_CELLS) $(SIM_SRAM_STORE),$(GATE_ACTIVITY),,$(SIM_DEFINES)) || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS$$" $(GATE_ACTIVITY); then \
	    tail -5 $(GATE_ACTIVITY); echo "FAIL gate-activity: exit $$status, log $(GATE_ACTIVITY)"; exit 1; fi
	python3 scripts/gate_table.py check --activity $(GATE_ACTIVITY)

# Each kept bad log must be refused
gate-activity-case:
	@for log in tests/cases/gate_activity_*.log; do \
	    if python3 scripts/gate_table.py check --activity $$log > $(GATE_DIR)/case.log 2>&1; then \
	        echo "FAIL $$log: the check passed a bad log"; exit 1; fi; \
	    echo "ok   $$(basename $$log .log): $$(tail -1 $(GATE_DIR)/case.log)"; \
	done

# ---------------------------------------------------------------------------
# Gate table
# ---------------------------------------------------------------------------

GATE_NETLISTS := $(BAND_SYNTH)/netlist.v $(TOP_BUILD)/synth/netlist.v

gate_table = python3 scripts/gate_table.py table --activity $(1) \
    --band-netlist $(BAND_SYNTH)/netlist.v --top-netlist $(TOP_BUILD)/synth/netlist.v \
    --band-mw $(GATE_BAND_MW) --top-mw $(GATE_TOP_MW) --rtl $(SIM_RTL) --output $(2)

# The table rests on release 1.2's power of the 32-tap part, so the 16-tap
# part must not write it.
ifeq ($(PART),ddc16)
gate-table gate-table-case:
	@echo "FAIL $@: the gate table holds figures of the 32-tap part only"; exit 1
else
gate-table: gate-activity
	@for file in $(GATE_NETLISTS); do test -s $$file || { echo "FAIL gate-table: $$file is missing"; exit 1; }; done
	$(call gate_table,$(GATE_ACTIVITY),$(GATE_TABLE))

# The real log less the line of one top gate must be refused
gate-table-case: gate-activity
	@grep -v "u_reg_bridge.u_cg_set.u_activity edges" $(GATE_ACTIVITY) | grep -v "GATE_START.*u_cg_set\." \
	    > $(GATE_DIR)/activity_less_one.log
	@if cmp -s $(GATE_ACTIVITY) $(GATE_DIR)/activity_less_one.log; then \
	    echo "FAIL gate-table-case: no line was taken out"; exit 1; fi
	@if $(call gate_table,$(GATE_DIR)/activity_less_one.log,$(GATE_DIR)/case.rst) > $(GATE_DIR)/case.log 2>&1; then \
	    echo "FAIL gate-table-case: a log without u_cg_set passed"; exit 1; fi
	@echo "ok   gate-table-case: $$(tail -1 $(GATE_DIR)/case.log)"
endif

# ---------------------------------------------------------------------------
# Cycle identity with the ungated RTL
# ---------------------------------------------------------------------------

# Every run of the testbench on the RTL of $(GATE_REFERENCE) and on the
# current RTL, with the outputs of the top and of each band printed at every
# clk_fs edge. The traces and the testbench's verdicts must be equal line
# for line. The verdict itself is compared, not required to pass: the
# nco_carry run fails in the simulator on both RTLs (sign-off runs the
# testbench in Verilator, where it passes).
#
# The register port mends of commit 8a2b836 change the port's cycles on
# purpose, in reset_cfg and cut_access, so the reference takes them too,
# written for its own RTL.
GATE_REFERENCE_DIR := $(GATE_DIR)/reference

# $(call gate_port_mend): the mends applied to the reference copy
define gate_port_mend
	@patch -s -d $(GATE_REFERENCE_DIR) -p1 --no-backup-if-mismatch < $(GATE_PORT_MEND) \
	    || { echo "FAIL gate reference: $(GATE_PORT_MEND) does not apply to $(GATE_REFERENCE)"; exit 1; }
endef

ifeq ($(PART),ddc16)
# The 16-tap reference is the patched copy that the reference commit's own
# sources and patch sets give.
$(GATE_REFERENCE_DIR)/rtl.stamp: $(GATE_PORT_MEND)
	@rm -rf $(GATE_REFERENCE_DIR) && mkdir -p $(GATE_REFERENCE_DIR)
	git archive $(GATE_REFERENCE) $(ECO_COPIED) eco | tar -x -C $(GATE_REFERENCE_DIR)
	@for patch in $(DDC16_PATCHES); do \
	    patch -s -d $(GATE_REFERENCE_DIR) -p1 --no-backup-if-mismatch < $(GATE_REFERENCE_DIR)/$$patch \
	        || { echo "FAIL gate reference: $$patch of $(GATE_REFERENCE) does not apply"; exit 1; }; \
	done
	$(call gate_port_mend)
	@for file in $(SIM_RTL_NAMES); do test -s $(GATE_REFERENCE_DIR)/$$file \
	    || { echo "FAIL gate reference: no $$file at $(GATE_REFERENCE)"; exit 1; }; done
	@touch $@
else
$(GATE_REFERENCE_DIR)/rtl.stamp: $(GATE_PORT_MEND)
	@rm -rf $(GATE_REFERENCE_DIR) && mkdir -p $(GATE_REFERENCE_DIR)
	git archive $(GATE_REFERENCE) rtl | tar -x -C $(GATE_REFERENCE_DIR)
	$(call gate_port_mend)
	@touch $@
endif

# $(call gate_trace,RTL_ROOT,RUN,LOG)
gate_trace = $(call simulate,ddc_tb,$(addprefix $(1),$(SIM_RTL_NAMES)) $(BENCH_FILES) tests/sim/port_trace.sv \
    +test=$(2),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),$(3),,$(SIM_DEFINES))

# $(call gate_compare,REFERENCE_ROOT,CURRENT_ROOT,NAME)
define gate_compare
	@mkdir -p $(GATE_DIR)/$(3)
	@failed=0; for run in $(GATE_RUNS); do \
	    for side in reference current; do \
	        root=$(1); [ $$side = current ] && root=$(2); \
	        status=0; $(call gate_trace,$${root},$$run,$(GATE_DIR)/$(3)/$$run.$$side.log) || status=$$?; \
	        if ! grep -q "^BENCH \(PASS\|FAIL: [0-9]* errors\)$$" $(GATE_DIR)/$(3)/$$run.$$side.log; then \
	            echo "FAIL $(3) $$run: the $$side run ended with exit $$status and no verdict"; failed=1; fi; \
	        grep "^TRACE \|^BENCH " $(GATE_DIR)/$(3)/$$run.$$side.log > $(GATE_DIR)/$(3)/$$run.$$side.trace || true; \
	    done; \
	    lines=$$(grep -c "^TRACE " $(GATE_DIR)/$(3)/$$run.current.trace); \
	    verdict=$$(tail -1 $(GATE_DIR)/$(3)/$$run.current.trace); \
	    if [ $$lines -eq 0 ]; then echo "FAIL $(3) $$run: no trace"; failed=1; \
	    elif cmp -s $(GATE_DIR)/$(3)/$$run.reference.trace $(GATE_DIR)/$(3)/$$run.current.trace; then \
	        echo "ok   $(3) $$run: $$lines trace lines and the verdict equal ($$verdict)"; \
	    else \
	        echo "FAIL $(3) $$run: traces differ, first at"; \
	        { diff $(GATE_DIR)/$(3)/$$run.reference.trace $(GATE_DIR)/$(3)/$$run.current.trace | head -3; } || true; failed=1; \
	    fi; \
	done; exit $$failed
endef

gate-identity: $(SIM_SRAM_STORE) $(GATE_REFERENCE_DIR)/rtl.stamp $(SIM_SOURCES)
	$(call gate_compare,$(GATE_REFERENCE_DIR)/,$(BAND_SOURCE),identity)

# A copy of the RTL whose lane select gate loses its reset term must differ
# from the reference in some run.
GATE_CASE_DIR := $(GATE_DIR)/cases/reset_term

gate-identity-case: $(SIM_SRAM_STORE) $(GATE_REFERENCE_DIR)/rtl.stamp $(SIM_SOURCES)
	@rm -rf $(GATE_CASE_DIR) && mkdir -p $(GATE_CASE_DIR)
	@cp -r $(BAND_SOURCE)rtl $(GATE_CASE_DIR)/rtl
	@patch -s -d $(GATE_CASE_DIR) -p1 < tests/cases/gate_reset_term.patch
	@if $(MAKE) -s --no-print-directory gate-identity-run GATE_CASE_ROOT=$(GATE_CASE_DIR)/ \
	    > $(GATE_DIR)/identity_case.log 2>&1; then \
	    cat $(GATE_DIR)/identity_case.log; echo "FAIL gate-identity-case: a gate without its reset term passed"; exit 1; fi
	@grep "^FAIL" $(GATE_DIR)/identity_case.log | head -3
	@echo "ok   gate-identity-case: refused"

.PHONY: gate-identity-run
gate-identity-run:
	$(call gate_compare,$(GATE_REFERENCE_DIR)/,$(GATE_CASE_ROOT),reset_term)

gate-checks: gate-activity gate-activity-case gate-identity gate-identity-case

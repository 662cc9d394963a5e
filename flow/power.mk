# ===========================================================================
# power.mk : power recovery stage of both levels
# ===========================================================================

# Each level's recovery stage starts from its routed and filled database
# and writes the level's final one: slower threshold voltages of the same
# footprint on data cells with setup slack, then downsizes at the cells'
# origins, each batch kept only on whole-design timing in func and shift
# at SS and FF. Clock cells (the clock gates among them), synchronizers,
# designed delays and every cell between a port and its first or last
# register are kept.

PWR_DIR := $(BUILD)/power

# Acceptance (ps). Setup at SS in func stays at the floor or above. Hold
# in each mode and corner may lose at most PWR_HOLD_SLIP against the
# stage's start and never falls under PWR_HOLD_FLOOR, because the flow's
# own hold estimate reads 1 to 8 ps above sign-off's, so a guard at the
# flow's hold margin would refuse every batch. The choice keeps a guard
# over the setup floor for the top's flat timing of the band's paths.
# Cells within the hold window of a mode and corner's worst are left out,
# as are registers on the clock net of a register that launches such a
# path and cells on such a path's data nets. A downsize may slow its
# output's edge by half, up to the cap.
PWR_SETUP_FLOOR := 10
PWR_SETUP_GUARD := 20
PWR_HOLD_SLIP   := 0.5
PWR_HOLD_FLOOR  := 3
PWR_HOLD_WINDOW := 3
PWR_SLEW_CAP    := 100
PWR_ROUNDS      := 4

# A downsize reroutes its nets, which also couple to their neighbours'
# wires. Where a refused batch has no change on or beside its missed
# paths, the downsized cells within this distance (um) of a cell under
# the hold window go back.
PWR_COUPLING_RADIUS := 5

# Registers of the clocks that a level's port budgets count from are left
# out: the budgets follow the mean arrival of those registers, which their
# clock pin capacitance moves.
PWR_PORT_CLOCKS_BAND := clk_fs
PWR_PORT_CLOCKS_TOP  := clk_fs clk_cfg

# $(call pwr_arguments,LEVEL)
pwr_arguments = --threads $(THREADS) --setup-floor $(PWR_SETUP_FLOOR) --setup-guard $(PWR_SETUP_GUARD) \
    --hold-slip $(PWR_HOLD_SLIP) --hold-floor $(PWR_HOLD_FLOOR) \
    --hold-window $(PWR_HOLD_WINDOW) --slew-cap $(PWR_SLEW_CAP) --rounds $(PWR_ROUNDS) \
    --port-clocks $(PWR_PORT_CLOCKS_$(1)) --coupling-radius $(PWR_COUPLING_RADIUS)
pwr_arguments_$(BAND_TOP) = $(call pwr_arguments,BAND) --final 12_power
pwr_arguments_$(TOP_NAME) = $(call pwr_arguments,TOP) --final 7_power

PWR_SETTINGS = THREADS=$(THREADS) $(PWR_SETUP_FLOOR) $(PWR_SETUP_GUARD) $(PWR_HOLD_SLIP) $(PWR_HOLD_FLOOR) \
    $(PWR_HOLD_WINDOW) $(PWR_SLEW_CAP) $(PWR_ROUNDS) $(PWR_COUPLING_RADIUS) $(PWR_PORT_CLOCKS_BAND) / \
    $(PWR_PORT_CLOCKS_TOP) $(DONT_USE) / $(PWR_BAND_CELLS) / $(PWR_TOP_CELLS)

PWR_SCRIPTS := scripts/power_cells.py scripts/power_gain.py scripts/power_recover.py scripts/eco_cones.py \
    flow/common/power_common.tcl flow/common/power_select.tcl flow/common/power_apply.tcl \
    flow/common/power_timing.tcl flow/common/power_table.tcl flow/common/corners.tcl flow/common/setup.tcl \
    flow/common/checks.tcl flow/common/reroute.tcl flow/ddc_top/corners.tcl tools/pnr_hooks.tcl
PWR_DONT_USE := $(filter *xp*% *x1p*%,$(DONT_USE))

# Ports as the sign-off configurations drive and load them
PWR_PORT_DRIVER  := BUFx4_ASAP7_75t_R
PWR_PORT_LOAD_FF := 5

# ---------------------------------------------------------------------------
# Workload activity
# ---------------------------------------------------------------------------

# The pin activity of the sustained workload is sign-off's own: its power
# check simulates the netlist on the workload and annotates every pin. A
# run of that check alone on the level's start, in a folder of its own,
# gives the activity and the extracted SPEF. The swaps and downsizes
# change no function, so the same activity serves the result.
PWR_ACTIVITY_BAND := $(PWR_DIR)/activity/$(BAND_TOP)
PWR_ACTIVITY_TOP  := $(PWR_DIR)/activity/$(TOP_NAME)
PWR_BENCH_FILES   = $(addprefix $(BAND_SOURCE),designs/$(BAND_TOP).json designs/$(TOP_NAME).json \
    model/ddc_model_pkg.sv tb/ddc_tb.sv) $(TOP_RTL)

# $(call pwr_activity,CONFIG,OUT,DEFINES)
define pwr_activity
	@mkdir -p $(dir $(2))
	@echo "power: workload activity of $(1)"
	@$(SIGNOFF_CMD) run $(1) $(3) --only power --out $(2) -j $(SIGNOFF_JOBS) > $(2).log 2>&1 \
	    || { tail -5 $(2).log; exit 1; }
	@grep -q "^PASS  power" $(2).log || { tail -5 $(2).log; echo "power: the power check did not pass"; exit 1; }
	@test -s $(2)/activity/activity.tcl || { echo "power: no activity in $(2)"; exit 1; }
endef

# The power check reads its configuration, the design description with
# the RTL and bench it names, and the layout's netlist and DEF.
PWR_BAND_READS = signoff/$(BAND_TOP).toml signoff/$(BAND_TOP).limits.toml $(BAND_RTL) $(PWR_BENCH_FILES)
PWR_TOP_READS  = signoff/$(TOP_NAME).toml signoff/$(TOP_NAME).limits.toml $(PWR_TOP_CONFIGS) $(TOP_RTL) \
    $(PWR_BENCH_FILES)

$(PWR_ACTIVITY_BAND).hash: FORCE $(STAGE_DIR)/11_final.odb
	$(call stamp,$@,$(STAGE_DIR)/11_final.def $(STAGE_DIR)/11_final.v $(PWR_BAND_READS),)

$(PWR_ACTIVITY_BAND)/activity/activity.tcl: $(PWR_ACTIVITY_BAND).hash
	$(call pwr_activity,signoff/$(BAND_TOP).toml,$(PWR_ACTIVITY_BAND),-D band_final=$(STAGE_DIR)/11_final)

# The top's power check takes each band's power from a band report; the
# band's own activity run serves, since only the activity is taken here.
$(PWR_ACTIVITY_TOP).hash: FORCE $(TOP_BUILD)/6_final.odb $(PWR_ACTIVITY_BAND)/activity/activity.tcl
	$(call stamp,$@,$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(PWR_ACTIVITY_BAND)/report.json \
	    $(BAND_FILES) $(PWR_TOP_READS),)

$(PWR_ACTIVITY_TOP)/activity/activity.tcl: $(PWR_ACTIVITY_TOP).hash
	$(call pwr_activity,signoff/$(TOP_NAME).toml,$(PWR_ACTIVITY_TOP),-D top_final=$(TOP_BUILD)/6_final \
	    -D band_report=$(PWR_ACTIVITY_BAND)/report.json)

# ---------------------------------------------------------------------------
# Per-level rules
# ---------------------------------------------------------------------------

# Environment of the band's and the top's sessions
pwr_band_env = THREADS=$(THREADS) LIBS_TT='$(LIBS_TT)' FLOW_SDC=$(BAND_SDC_FUNC) \
    SHIFT_SDC=$(BAND_SDC_SHIFT) PNR_CMD='$(PNR_CMD)'
pwr_top_env = $(top_env) $(top_route_env) LIBS_TT='$(LIBS_TT)' POWER_LEVEL=top PNR_CMD='$(PNR_CMD)' \
    MACRO_LEFS='$(SRAM_LEF) $(BAND_LEF)' MACRO_LIBS='$(SRAM_LIB) $(BAND_LIB_SS)' \
    MACRO_LIBS_SS='$(SRAM_LIB) $(BAND_LIB_SS)' MACRO_LIBS_TT='$(SRAM_LIB) $(BAND_LIB_TT)' \
    MACRO_LIBS_FF='$(SRAM_LIB) $(BAND_LIB_FF)'

# $(call pwr_level,LEVEL,DIR,START,ACTIVITY,ENV,CELL_ARGUMENTS,MACRO_LIBS,BREAKDOWN_ARGUMENTS,FINAL)
# START and FINAL are stage paths without their suffix (.v, .odb, .spef).
define pwr_level

# Every file and setting that the level's stage reads from outside its own
# chain, by content: the start's database, netlist and extraction, the
# workload activity and sign-off's extraction, the scripts and settings
$(2)/inputs.hash: FORCE $(3).odb $(4)/activity/activity.tcl $(PWR_DIR)/$(1).settings
	$$(call stamp,$$@,$(3).odb $(3).v $(3).spef $(4)/activity/activity.tcl $(4)/parasitics/SS.spef \
	    $(PWR_SCRIPTS) scripts/power_breakdown.py $(PWR_DIR)/$(1).settings,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(7) $(8))

# Cell classes and the what-if master lists
$(2)/cells.tsv: $(2)/inputs.hash
	@mkdir -p $(2)
	python3 scripts/power_cells.py --netlist $(3).v --libs $(LIBS_SS) $(if $(7),--macro-libs $(7)) \
	    $(6) --lefs $(CELL_LEFS) --dont-use $(foreach pattern,$(PWR_DONT_USE),'$(pattern)') --whatif $(2)/whatif --output $$@

# Power tables on the workload, on sign-off's extraction of the layout
# (ASAP7 has one set of extraction rules, so its SPEF serves every
# corner): each corner (SS, TT, FF) with the registers' power with only
# the clock toggling (SS_clock and so on, written with it), and the
# what-if tables at SS (SS_vt, SS_size, SS_allowed)
$(2)/tables/%.json: $(2)/cells.tsv $(2)/inputs.hash
	@mkdir -p $(2)/tables $(2)/logs
	@env $(5) POWER_CORNER=$$(word 1,$$(subst _, ,$$*)) POWER_ODB=$(3).odb \
	    POWER_SPEF=$(4)/parasitics/SS.spef POWER_ACTIVITY=$(4)/activity/activity.tcl \
	    POWER_PORT_DRIVER=$(PWR_PORT_DRIVER) POWER_PORT_LOAD_FF=$(PWR_PORT_LOAD_FF) POWER_OUT=$$@ \
	    POWER_SWAPS=$$(if $$(word 2,$$(subst _, ,$$*)),$(2)/whatif.$$(word 2,$$(subst _, ,$$*))) \
	    POWER_CLOCK_ONLY=$$(if $$(filter SS TT FF,$$*),$(2)/tables/$$*_clock.json) \
	    $$(PNR_CMD) flow/common/power_table.tcl > $(2)/logs/table_$$*.log 2>&1 \
	    || { tail -5 $(2)/logs/table_$$*.log; exit 1; }
	@echo "power: $(1) table $$*: $$$$(grep '^Total' $(2)/logs/table_$$*.log)"

# Timing of the start in both modes at SS and FF, against which the
# result is judged, and the cells that the stage leaves out: the kept
# cells, and those that the hold guard and the port budgets hold
$(2)/start/excluded.txt: $(2)/cells.tsv $(2)/inputs.hash
	@mkdir -p $(2)/start
	@env $(5) python3 scripts/power_recover.py --start-only --db $(3).odb --spef $(3).spef --cells $(2)/cells.tsv \
	    --gain /dev/null --stages $(2)/start --reports $(2)/start --logs $(2)/start --flow flow/common \
	    $$(pwr_arguments_$(1)) > $(2)/start/start.log 2>&1 || { tail -20 $(2)/start/start.log; exit 1; }
	@cat $(2)/start/acceptance.log

# Power saved by each change alone, and the master list of every change
# on the cells not left out, for the what-if of what can be recovered
$(2)/gain.txt $(2)/whatif.allowed &: $(2)/tables/SS.json $(2)/tables/SS_vt.json $(2)/tables/SS_size.json \
    $(2)/start/excluded.txt $(2)/inputs.hash
	python3 scripts/power_gain.py --base $(2)/tables/SS.json --whatif vt $(2)/whatif.vt $(2)/tables/SS_vt.json \
	    --whatif size $(2)/whatif.size $(2)/tables/SS_size.json --output $(2)/gain.txt \
	    --exclude $(2)/start/excluded.txt --allowed $(2)/whatif.allowed --netlist $(3).v --libs $(LIBS_SS) $(7) \
	    | tee $(2)/gain.log

$(2)/tables/SS_allowed.json: $(2)/whatif.allowed

$(2)/breakdown.rst $(2)/totals.txt &: $(2)/tables/SS.json $(2)/tables/TT.json $(2)/tables/FF.json \
    $(2)/tables/SS_vt.json $(2)/tables/SS_size.json $(2)/tables/SS_allowed.json $(2)/start/excluded.txt \
    $(2)/inputs.hash
	python3 scripts/power_breakdown.py --level $(1) --cells $(2)/cells.tsv \
	    --corner SS $(2)/tables/SS.json --corner TT $(2)/tables/TT.json --corner FF $(2)/tables/FF.json \
	    --clock-only SS $(2)/tables/SS_clock.json --clock-only TT $(2)/tables/TT_clock.json \
	    --clock-only FF $(2)/tables/FF_clock.json --whatif "every candidate one threshold voltage slower" \
	    $(2)/tables/SS_vt.json --whatif "every candidate gate at its narrowest size" $(2)/tables/SS_size.json \
	    --whatif "every change on the cells that the stage does not leave out" $(2)/tables/SS_allowed.json \
	    --clock-nets $(2)/start/start_func_SS.tsv $(8) --totals $(2)/totals.txt --output $(2)/breakdown.rst

# The recovery stage, after the breakdown that states what it can recover
$(9).odb: $(2)/gain.txt $(2)/cells.tsv $(2)/inputs.hash | $(2)/breakdown.rst
	@mkdir -p $(2)/reports $(2)/logs
	@echo "stage: power recovery $(1)"
	@env $(5) python3 scripts/power_recover.py --db $(3).odb --spef $(3).spef --cells $(2)/cells.tsv \
	    --gain $(2)/gain.txt --stages $(dir $(9)) --reports $(2)/reports --logs $(2)/logs --flow flow/common \
	    $$(pwr_arguments_$(1)) > $(2)/recovery.log 2>&1 || { tail -20 $(2)/recovery.log; exit 1; }
	@cat $(2)/reports/acceptance.log

$(9).v $(9).spef $(9).def: $(9).odb ;

# Power of the start and the result on the workload at each corner, each
# on the stage's own extraction
$(2)/after/%_start.json: $(2)/cells.tsv $(2)/inputs.hash
	@mkdir -p $(2)/after
	@env $(5) POWER_CORNER=$$* POWER_ODB=$(3).odb POWER_SPEF=$(3).spef POWER_ACTIVITY=$(4)/activity/activity.tcl \
	    POWER_PORT_DRIVER=$(PWR_PORT_DRIVER) POWER_PORT_LOAD_FF=$(PWR_PORT_LOAD_FF) POWER_OUT=$$@ \
	    $$(PNR_CMD) flow/common/power_table.tcl > $(2)/after/$$*_start.log 2>&1 || { tail -5 $(2)/after/$$*_start.log; exit 1; }
	@echo "power: $(1) start at $$*: $$$$(grep '^Total' $(2)/after/$$*_start.log)"

$(2)/after/%_final.json: $(9).odb $(2)/inputs.hash
	@mkdir -p $(2)/after
	@env $(5) POWER_CORNER=$$* POWER_ODB=$(9).odb POWER_SPEF=$(9).spef \
	    POWER_ACTIVITY=$(4)/activity/activity.tcl \
	    POWER_PORT_DRIVER=$(PWR_PORT_DRIVER) POWER_PORT_LOAD_FF=$(PWR_PORT_LOAD_FF) POWER_OUT=$$@ \
	    $$(PNR_CMD) flow/common/power_table.tcl > $(2)/after/$$*_final.log 2>&1 || { tail -5 $(2)/after/$$*_final.log; exit 1; }
	@echo "power: $(1) result at $$*: $$$$(grep '^Total' $(2)/after/$$*_final.log)"

endef

# Settings stamps: a stage is redone when its settings change
$(PWR_DIR)/%.settings: FORCE
	@mkdir -p $(PWR_DIR)
	@echo '$(PWR_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Band
# ---------------------------------------------------------------------------

# Spare cells are dont_touch and keep their masters.
PWR_BAND_CELLS = --clock-ports clk_fs --quiet-ports $(SCAN_ENABLE) test_mode --keep-units u_band_clocks \
    --clock-unit u_band_clocks --keep-names '^$(SPARE_PREFIX)'

$(STAGE_DIR)/11_final.v $(STAGE_DIR)/11_final.spef: $(STAGE_DIR)/11_final.odb ;

$(eval $(call pwr_level,$(BAND_TOP),$(PWR_DIR)/$(BAND_TOP),$(STAGE_DIR)/11_final,$(PWR_ACTIVITY_BAND),$(pwr_band_env),$(PWR_BAND_CELLS),,,$(BAND_FINAL)))

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

PWR_TOP_CELLS = --clock-ports clk_fs clk_cfg --quiet-ports $(SCAN_ENABLE) test_mode --keep-units u_top_clocks \
    --clock-unit u_top_clocks --keep-names '^$(SPARE_PREFIX)'
PWR_TOP_MACROS = $(SRAM_LIB) $(BAND_LIB_SS)
PWR_TOP_BREAKDOWN = --macro-extra $(SRAM_NAME) $(SRAM_EXTRA_MW) --block-totals $(BAND_TOP) $(PWR_DIR)/$(BAND_TOP)/totals.txt

# The fixed figure that the top's sign-off configuration adds to each
# SRAM's Liberty power
SRAM_EXTRA_MW := $(shell sed -n 's/^macro_mw\.$(SRAM_NAME) *= *\([0-9.]*\).*/\1/p' signoff/$(TOP_NAME).limits.toml)

$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

$(eval $(call pwr_level,$(TOP_NAME),$(PWR_DIR)/$(TOP_NAME),$(TOP_BUILD)/6_final,$(PWR_ACTIVITY_TOP),$(pwr_top_env),$(PWR_TOP_CELLS),$(PWR_TOP_MACROS),$(PWR_TOP_BREAKDOWN),$(TOP_FINAL)))

$(PWR_DIR)/$(TOP_NAME)/breakdown.rst: $(PWR_DIR)/$(BAND_TOP)/totals.txt

.PHONY: power-band power-top power-breakdown power-after
power-band: $(BAND_FINAL).odb
power-top: $(TOP_FINAL).odb
power-breakdown: $(PWR_DIR)/$(BAND_TOP)/breakdown.rst $(PWR_DIR)/$(TOP_NAME)/breakdown.rst
power-after: $(foreach level,$(BAND_TOP) $(TOP_NAME),$(foreach corner,SS TT FF,$(PWR_DIR)/$(level)/after/$(corner)_start.json \
    $(PWR_DIR)/$(level)/after/$(corner)_final.json))

# ---------------------------------------------------------------------------
# Breakdown tables for the records
# ---------------------------------------------------------------------------

# A record includes each level's breakdown as generated, under a header
# that names its generator.
runs/breakdown_2_0_%.rst: $(PWR_DIR)/%/breakdown.rst
	@{ echo ".. Generated by scripts/power_breakdown.py (make power-record) from the routed layout of $*"; \
	   echo ".. ahead of its power recovery stage and sign-off's workload activity; do not edit by hand."; \
	   echo; cat $<; } > $@
	@echo "record: $@"

.PHONY: power-record
power-record: runs/breakdown_2_0_ddc_band.rst runs/breakdown_2_0_ddc_top.rst

# ---------------------------------------------------------------------------
# Register clock gates measured
# ---------------------------------------------------------------------------

# Each gate's saving measured on the routed start of each level's
# recovery (its power tables and sign-off's workload activity) beside
# the gate table's prediction. A copy of the band's activity without one
# gate's GCLK line must be refused.
GATE_MEASURED := doc/gate_measured.rst
gate_measured_levels = --level $(BAND_TOP) $(STAGE_DIR)/11_final.v $(PWR_DIR)/$(BAND_TOP)/tables/SS.json \
        $(PWR_DIR)/$(BAND_TOP)/tables/SS_clock.json $(PWR_ACTIVITY_BAND)/activity/activity.tcl \
    --level $(TOP_NAME) $(TOP_BUILD)/6_final.v $(PWR_DIR)/$(TOP_NAME)/tables/SS.json \
        $(PWR_DIR)/$(TOP_NAME)/tables/SS_clock.json $(PWR_ACTIVITY_TOP)/activity/activity.tcl

.PHONY: gate-measured gate-measured-case
gate-measured: $(PWR_DIR)/$(BAND_TOP)/tables/SS.json $(PWR_DIR)/$(TOP_NAME)/tables/SS.json
	python3 scripts/gate_measured.py $(gate_measured_levels) --predicted $(GATE_TABLE) \
	    --source "Layouts of commit $$(git rev-parse --short HEAD)." --output $(GATE_MEASURED)

gate-measured-case: $(PWR_DIR)/$(BAND_TOP)/tables/SS.json
	@grep -v 'u_band_regs.u_cg_qwin.u_icg.GCLK' $(PWR_ACTIVITY_BAND)/activity/activity.tcl > $(PWR_DIR)/activity_less_one.tcl
	@if python3 scripts/gate_measured.py --level $(BAND_TOP) $(STAGE_DIR)/11_final.v $(PWR_DIR)/$(BAND_TOP)/tables/SS.json \
	        $(PWR_DIR)/$(BAND_TOP)/tables/SS_clock.json $(PWR_DIR)/activity_less_one.tcl --predicted $(GATE_TABLE) \
	        --source case --output $(PWR_DIR)/gate_measured_case.rst > $(PWR_DIR)/gate_measured_case.log 2>&1; then \
	    echo "FAIL gate-measured-case: an activity without one gate's GCLK passed"; exit 1; fi
	@echo "ok   gate-measured-case: $$(tail -1 $(PWR_DIR)/gate_measured_case.log)"

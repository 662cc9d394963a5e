# ===========================================================================
# power.mk : release 1.2 power recovery on the 1.1 layouts of both levels
# ===========================================================================

# The 1.1 layouts (the ECO band and the top on its views) stay as they
# are. Each level's recovery stage starts from its routed 1.1 database
# and writes a database of its own: slower threshold voltages of the same
# footprint on data cells with setup slack, then downsizes at the cells'
# origins, each batch kept only on whole-design timing in func and shift
# at SS and FF. Clock cells, synchronizers, designed delays and every cell
# between a port and its first or last register are kept.

PWR_DIR  := $(BUILD)/power
PWR_BAND := $(PWR_DIR)/ddc_band
PWR_TOP  := $(PWR_DIR)/ddc_top

# Acceptance (ps): setup at SS in func at the floor or above, hold in
# every mode and corner at the start's or above. The choice keeps a guard
# over the floor for the top's flat timing of the band's paths. Cells
# within the hold window of a mode and corner's worst are left out, as
# are registers on the clock net of a register that launches such a path
# and cells on such a path's data nets. A downsize may slow its output's
# edge by half, up to the cap.
PWR_SETUP_FLOOR := 10
PWR_SETUP_GUARD := 20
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
# clock pin capacitance moves, and the worst hold in func at FF is a port
# path.
PWR_PORT_CLOCKS_ddc_band := clk_fs
PWR_PORT_CLOCKS_ddc_top  := clk_fs clk_cfg

# $(call pwr_arguments,LEVEL)
pwr_arguments = --threads $(THREADS) --setup-floor $(PWR_SETUP_FLOOR) --setup-guard $(PWR_SETUP_GUARD) \
    --hold-window $(PWR_HOLD_WINDOW) --slew-cap $(PWR_SLEW_CAP) --rounds $(PWR_ROUNDS) \
    --port-clocks $(PWR_PORT_CLOCKS_$(1)) --coupling-radius $(PWR_COUPLING_RADIUS)
pwr_arguments_ddc_band = $(call pwr_arguments,ddc_band)
pwr_arguments_ddc_top  = $(call pwr_arguments,ddc_top)

PWR_SETTINGS = THREADS=$(THREADS) $(PWR_SETUP_FLOOR) $(PWR_SETUP_GUARD) $(PWR_HOLD_WINDOW) $(PWR_SLEW_CAP) \
    $(PWR_ROUNDS) $(PWR_COUPLING_RADIUS) $(PWR_PORT_CLOCKS_ddc_band) / $(PWR_PORT_CLOCKS_ddc_top) $(DONT_USE)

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
# check simulates the final netlist on the workload and annotates every
# pin. A run of that check alone on each 1.1 configuration, in a folder of
# its own, gives the activity and the extracted SPEF of every corner. The
# swaps and downsizes change no function, so the same activity serves the
# recovered netlists.
PWR_ACTIVITY_BAND := $(PWR_DIR)/activity/ddc_band
PWR_ACTIVITY_TOP  := $(PWR_DIR)/activity/ddc_top

# $(call pwr_activity,CONFIG,OUT)
define pwr_activity
	@mkdir -p $(dir $(2))
	@echo "power: workload activity of $(1)"
	@$(SIGNOFF_CMD) run $(1) --only power --out $(2) -j $(SIGNOFF_JOBS) > $(2).log 2>&1 \
	    || { tail -5 $(2).log; exit 1; }
	@grep -q "^PASS  power" $(2).log || { tail -5 $(2).log; echo "power: the power check did not pass"; exit 1; }
	@test -s $(2)/activity/activity.tcl || { echo "power: no activity in $(2)"; exit 1; }
endef

$(PWR_ACTIVITY_BAND)/activity/activity.tcl: $(ECO_BAND_GDS) $(ECO_VIEWS)/views.txt signoff/ddc_band_qinv.toml
	$(call pwr_activity,signoff/ddc_band_qinv.toml,$(PWR_ACTIVITY_BAND))

# The top's power check takes each band's power from the band's own 1.1
# sign-off report, and stops without it; under make signoff the band's
# run comes first.
$(PWR_ACTIVITY_TOP)/activity/activity.tcl: $(ECO_TOP_GDS) signoff/ddc_top_qinv.toml signoff/ddc_top_shared.toml \
    | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-band-qinv)
	@test -s $(BUILD)/signoff/ddc_band-qinv/report.json \
	    || { echo "power: no 1.1 band sign-off report, run make signoff-band-qinv first"; exit 1; }
	$(call pwr_activity,signoff/ddc_top_qinv.toml,$(PWR_ACTIVITY_TOP))

# ---------------------------------------------------------------------------
# Per-level rules
# ---------------------------------------------------------------------------

# Environment of the band's and the top's sessions
pwr_band_env = THREADS=$(THREADS) LIBS_TT='$(LIBS_TT)' FLOW_SDC=$(ECO_BAND_SDC) \
    SHIFT_SDC=$(ECO_SRC)/$(BAND_SDC_SHIFT) PNR_CMD='$(PNR_CMD)'
pwr_top_env = $(top_env) $(top_route_env) LIBS_TT='$(LIBS_TT)' POWER_LEVEL=top PNR_CMD='$(PNR_CMD)' \
    MACRO_LEFS='$(SRAM_LEF) $(PWR_VIEWS)/ddc_band.lef' MACRO_LIBS='$(SRAM_LIB) $(PWR_VIEWS)/ddc_band_SS.lib' \
    MACRO_LIBS_SS='$(SRAM_LIB) $(PWR_VIEWS)/ddc_band_SS.lib' MACRO_LIBS_TT='$(SRAM_LIB) $(PWR_VIEWS)/ddc_band_TT.lib' \
    MACRO_LIBS_FF='$(SRAM_LIB) $(PWR_VIEWS)/ddc_band_FF.lib'

# The start stages' netlists, SPEF and DEF come with their databases.
$(ECO_STAGES)/eco_final.v $(ECO_STAGES)/eco_final.spef $(ECO_STAGES)/eco_final.def: $(ECO_STAGES)/eco_final.odb ;
$(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.def: $(ECO_TOP)/6_final.odb ;

# $(call pwr_level,LEVEL,DIR,START,ACTIVITY,ENV,CELL_ARGUMENTS,MACRO_LIBS,BREAKDOWN_ARGUMENTS)
# START is the 1.1 final stage without its suffix (.v, .odb, .spef).
define pwr_level

# Cell classes and the what-if master lists
$(2)/cells.tsv: $(3).v scripts/power_cells.py scripts/eco_cones.py
	@mkdir -p $(2)
	python3 scripts/power_cells.py --netlist $(3).v --libs $(LIBS_SS) $(if $(7),--macro-libs $(7)) \
	    $(6) --lefs $(CELL_LEFS) --dont-use $(foreach pattern,$(PWR_DONT_USE),'$(pattern)') --whatif $(2)/whatif --output $$@

# Power tables on the workload, on sign-off's extraction of the layout
# (ASAP7 has one set of extraction rules, so its SPEF serves every
# corner): each corner (SS, TT, FF) with the registers' power with only
# the clock toggling (SS_clock and so on, written with it), and the
# what-if tables at SS (SS_vt, SS_size, SS_allowed)
$(2)/tables/%.json: $(2)/cells.tsv $(4)/activity/activity.tcl flow/common/power_table.tcl flow/common/setup.tcl
	@mkdir -p $(2)/tables $(2)/logs
	@env $(5) POWER_CORNER=$$(word 1,$$(subst _, ,$$*)) POWER_ODB=$(3).odb \
	    POWER_SPEF=$(4)/parasitics/SS.spef POWER_ACTIVITY=$(4)/activity/activity.tcl \
	    POWER_PORT_DRIVER=$(PWR_PORT_DRIVER) POWER_PORT_LOAD_FF=$(PWR_PORT_LOAD_FF) POWER_OUT=$$@ \
	    POWER_SWAPS=$$(if $$(word 2,$$(subst _, ,$$*)),$(2)/whatif.$$(word 2,$$(subst _, ,$$*))) \
	    POWER_CLOCK_ONLY=$$(if $$(filter SS TT FF,$$*),$(2)/tables/$$*_clock.json) \
	    $$(PNR_CMD) flow/common/power_table.tcl > $(2)/logs/table_$$*.log 2>&1 \
	    || { tail -5 $(2)/logs/table_$$*.log; exit 1; }
	@echo "power: $(1) table $$*: $$$$(grep '^Total' $(2)/logs/table_$$*.log)"

# Timing of the start in both modes at SS and FF, whose figures the
# result must keep, and the cells that the stage leaves out: the kept
# cells, and those that the hold guard and the port budgets hold
$(2)/start/excluded.txt: $(3).odb $(2)/cells.tsv $(PWR_SCRIPTS) $(PWR_DIR)/$(1).settings
	@mkdir -p $(2)/start
	@env $(5) python3 scripts/power_recover.py --start-only --db $(3).odb --spef $(3).spef --cells $(2)/cells.tsv \
	    --gain /dev/null --stages $(2)/start --reports $(2)/start --logs $(2)/start --flow flow/common \
	    $$(pwr_arguments_$(1)) > $(2)/start/start.log 2>&1 || { tail -20 $(2)/start/start.log; exit 1; }
	@cat $(2)/start/acceptance.log

# Power saved by each change alone, and the master list of every change
# on the cells not left out, for the what-if of what can be recovered
$(2)/gain.txt $(2)/whatif.allowed &: $(2)/tables/SS.json $(2)/tables/SS_vt.json $(2)/tables/SS_size.json \
    $(2)/start/excluded.txt scripts/power_gain.py
	python3 scripts/power_gain.py --base $(2)/tables/SS.json --whatif vt $(2)/whatif.vt $(2)/tables/SS_vt.json \
	    --whatif size $(2)/whatif.size $(2)/tables/SS_size.json --output $(2)/gain.txt \
	    --exclude $(2)/start/excluded.txt --allowed $(2)/whatif.allowed --netlist $(3).v --libs $(LIBS_SS) $(7) \
	    | tee $(2)/gain.log

$(2)/tables/SS_allowed.json: $(2)/whatif.allowed

$(2)/breakdown.rst $(2)/totals.txt &: $(2)/tables/SS.json $(2)/tables/TT.json $(2)/tables/FF.json \
    $(2)/tables/SS_vt.json $(2)/tables/SS_size.json $(2)/tables/SS_allowed.json $(2)/start/excluded.txt \
    scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --level $(1) --cells $(2)/cells.tsv \
	    --corner SS $(2)/tables/SS.json --corner TT $(2)/tables/TT.json --corner FF $(2)/tables/FF.json \
	    --clock-only SS $(2)/tables/SS_clock.json --clock-only TT $(2)/tables/TT_clock.json \
	    --clock-only FF $(2)/tables/FF_clock.json --whatif "every candidate one threshold voltage slower" \
	    $(2)/tables/SS_vt.json --whatif "every candidate gate at its narrowest size" $(2)/tables/SS_size.json \
	    --whatif "every change on the cells that the stage does not leave out" $(2)/tables/SS_allowed.json \
	    --clock-nets $(2)/start/start_func_SS.tsv $(8) --totals $(2)/totals.txt --output $(2)/breakdown.rst

# The recovery stage, after the breakdown that states what it can recover
$(2)/stages/power_final.odb: $(3).odb $(2)/gain.txt $(2)/cells.tsv $(PWR_SCRIPTS) $(PWR_DIR)/$(1).settings \
    | $(2)/breakdown.rst
	@mkdir -p $(2)/stages $(2)/reports $(2)/logs
	@echo "stage: power recovery $(1)"
	@env $(5) python3 scripts/power_recover.py --db $(3).odb --spef $(3).spef --cells $(2)/cells.tsv \
	    --gain $(2)/gain.txt --stages $(2)/stages --reports $(2)/reports --logs $(2)/logs --flow flow/common \
	    $$(pwr_arguments_$(1)) > $(2)/recovery.log 2>&1 || { tail -20 $(2)/recovery.log; exit 1; }
	@cat $(2)/reports/acceptance.log

# Power of the start and the result on the workload at each corner, each
# on the stage's own extraction
$(2)/after/%_start.json: $(3).odb $(4)/activity/activity.tcl $(2)/cells.tsv
	@mkdir -p $(2)/after
	@env $(5) POWER_CORNER=$$* POWER_ODB=$(3).odb POWER_SPEF=$(3).spef POWER_ACTIVITY=$(4)/activity/activity.tcl \
	    POWER_PORT_DRIVER=$(PWR_PORT_DRIVER) POWER_PORT_LOAD_FF=$(PWR_PORT_LOAD_FF) POWER_OUT=$$@ \
	    $$(PNR_CMD) flow/common/power_table.tcl > $(2)/after/$$*_start.log 2>&1 || { tail -5 $(2)/after/$$*_start.log; exit 1; }
	@echo "power: $(1) 1.1 at $$*: $$$$(grep '^Total' $(2)/after/$$*_start.log)"

$(2)/after/%_final.json: $(2)/stages/power_final.odb $(4)/activity/activity.tcl
	@mkdir -p $(2)/after
	@env $(5) POWER_CORNER=$$* POWER_ODB=$(2)/stages/power_final.odb POWER_SPEF=$(2)/stages/power_final.spef \
	    POWER_ACTIVITY=$(4)/activity/activity.tcl \
	    POWER_PORT_DRIVER=$(PWR_PORT_DRIVER) POWER_PORT_LOAD_FF=$(PWR_PORT_LOAD_FF) POWER_OUT=$$@ \
	    $$(PNR_CMD) flow/common/power_table.tcl > $(2)/after/$$*_final.log 2>&1 || { tail -5 $(2)/after/$$*_final.log; exit 1; }
	@echo "power: $(1) 1.2 at $$*: $$$$(grep '^Total' $(2)/after/$$*_final.log)"

endef

# Settings stamps: a stage is redone when its settings change
$(PWR_DIR)/%.settings: FORCE
	@mkdir -p $(PWR_DIR)
	@echo '$(PWR_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Band
# ---------------------------------------------------------------------------

PWR_BAND_CELLS = --clock-ports clk_fs --quiet-ports $(SCAN_ENABLE) test_mode --keep-units u_band_clocks \
    --clock-unit u_band_clocks

$(eval $(call pwr_level,ddc_band,$(PWR_BAND),$(ECO_STAGES)/eco_final,$(PWR_ACTIVITY_BAND),$(pwr_band_env),$(PWR_BAND_CELLS),,))

PWR_BAND_FINAL := $(PWR_BAND)/stages/power_final
PWR_BAND_GDS   := $(PWR_BAND)/final.gds
PWR_VIEWS      := $(PWR_BAND)/views

$(PWR_BAND_GDS): $(PWR_BAND_FINAL).odb
	@echo "gds: ddc_band, power recovery"
	$(call stream_band,$(PWR_BAND_FINAL).def,$(PWR_BAND)/stream,$@)

# Views as for 1.1, one session a corner; then each corner's Liberty is
# compared arc by arc with 1.1's, and the stage fails if any arc moves by
# more than 1 ps. The clock pin's minimum period (the period less the
# band's worst internal setup slack, which the recovery spends) and
# minimum pulse width (set by the slowest register) are held to their own
# bounds instead: the period, and half of it, less the setup floor.
PWR_CLOCK_PERIOD_PS := 888.889
$(PWR_VIEWS)/views.txt: $(PWR_BAND_FINAL).odb $(PWR_BAND_GDS) $(VIEW_SCRIPTS) $(FLOW_COMMON) scripts/lib_arcs.py \
    $(ECO_VIEWS)/views.txt
	@mkdir -p $(PWR_VIEWS)
	@echo "views: ddc_band, power recovery"
	@STAGE_DIR=$(PWR_BAND)/stages VIEW_DIR=$(PWR_VIEWS) FLOW_SDC=$(ECO_BAND_SDC) VIEW_STAGE=power_final \
	    $(call run_pnr,flow/ddc_band/abstract.tcl,$(PWR_BAND)/views_abstract.log)
	@$(foreach corner,$(VIEW_CORNERS),STAGE_DIR=$(PWR_BAND)/stages VIEW_DIR=$(PWR_VIEWS) FLOW_SDC=$(ECO_BAND_SDC) \
	    VIEW_STAGE=power_final VIEW_PARASITICS=extracted VIEW_CORNER=$(corner) VIEW_LIBS='$(LIBS_$(corner))' \
	    $(call run_pnr,flow/ddc_band/timing_view.tcl,$(PWR_BAND)/views_$(corner).log) &&) true
	@cp $(PWR_BAND_GDS) $(PWR_VIEWS)/ddc_band.gds
	@$(foreach corner,$(VIEW_CORNERS),python3 scripts/lib_arcs.py --reference $(ECO_VIEWS)/ddc_band_$(corner).lib \
	    --view $(PWR_VIEWS)/ddc_band_$(corner).lib --limit-ps 1.0 --clock-limits $(PWR_CLOCK_PERIOD_PS) $(PWR_SETUP_FLOOR) \
	    --report $(PWR_BAND)/reports/arcs_$(corner).rpt &&) true
	@ls $(addprefix $(PWR_VIEWS)/ddc_band,.lef .v .def .gds $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef)) | tee $@.new
	@mv $@.new $@

# The 1.0 views against 1.1's moved by up to 6 ps (the QINV ECO), so the
# comparison must refuse them.
.PHONY: power-arcs-case
power-arcs-case: $(ECO_VIEWS)/views.txt
	@mkdir -p $(PWR_DIR)/cases
	@$(call expect_fail,power_arcs_old_views,$(PWR_DIR)/cases/arcs.log,moves by, \
	    python3 scripts/lib_arcs.py --reference $(ECO_VIEWS)/ddc_band_SS.lib --view $(VIEW_DIR)/ddc_band_SS.lib \
	        --limit-ps 1.0 --report $(PWR_DIR)/cases/arcs.rpt)

.PHONY: power-band power-band-views
power-band: $(PWR_BAND_FINAL).odb
power-band-views: $(PWR_VIEWS)/views.txt

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# First the routed 1.1 top is timed in both modes on the recovered band's
# views, as the 1.1 retime stage does: a miss stops it, and without one
# its DEF must be 1.1's byte for byte.
PWR_RETIME := $(PWR_TOP)/retime
pwr_retime_env = $(eco_top_env) STAGE_DIR=$(PWR_RETIME) REPORT_DIR=$(PWR_RETIME)/reports ECO_START=$(ECO_TOP)/6_final \
    MACRO_LEFS='$(SRAM_LEF) $(PWR_VIEWS)/ddc_band.lef' MACRO_LIBS='$(SRAM_LIB) $(PWR_VIEWS)/ddc_band_SS.lib' \
    MACRO_LIBS_SS='$(SRAM_LIB) $(PWR_VIEWS)/ddc_band_SS.lib' MACRO_LIBS_FF='$(SRAM_LIB) $(PWR_VIEWS)/ddc_band_FF.lib'

$(PWR_RETIME)/retimed.def: $(ECO_TOP)/6_final.odb $(PWR_VIEWS)/views.txt $(TOP_DIR)/eco_retime.tcl $(TOP_ROUTE_SCRIPTS)
	@mkdir -p $(PWR_RETIME)/reports
	@echo "stage: power recovery ddc_top retime on the recovered band views"
	@$(foreach mode,shift func,env $(pwr_retime_env) ECO_MODE=$(mode) THREADS=$(TOP_THREADS) \
	    $(call run_pnr,$(TOP_DIR)/eco_retime.tcl,$(PWR_RETIME)/retime_$(mode).log) && \
	    grep -h "^slack:\|^retime:" $(PWR_RETIME)/retime_$(mode).log &&) true
	@$(call eco_top_same,$(PWR_RETIME)/retimed.def,$(ECO_TOP)/6_final.def)

PWR_TOP_CELLS = --clock-ports clk_fs clk_cfg --quiet-ports $(SCAN_ENABLE) test_mode --keep-units u_top_clocks \
    --clock-unit u_top_clocks
PWR_TOP_MACROS = $(SRAM_LIB) $(PWR_VIEWS)/ddc_band_SS.lib
PWR_TOP_BREAKDOWN = --macro-extra $(SRAM_NAME) $(SRAM_EXTRA_MW) --block-totals ddc_band $(PWR_BAND)/totals.txt

# The fixed figure that the top's sign-off configuration adds to each
# SRAM's Liberty power
SRAM_EXTRA_MW := $(shell sed -n 's/^macro_mw\.$(SRAM_NAME) *= *\([0-9.]*\).*/\1/p' signoff/ddc_top.limits.toml)

$(eval $(call pwr_level,ddc_top,$(PWR_TOP),$(ECO_TOP)/6_final,$(PWR_ACTIVITY_TOP),$(pwr_top_env),$(PWR_TOP_CELLS),$(PWR_TOP_MACROS),$(PWR_TOP_BREAKDOWN)))

# The top's tables and recovery stand on the recovered band's views, after
# the retime.
$(PWR_TOP)/cells.tsv $(PWR_TOP)/start/excluded.txt $(PWR_TOP)/stages/power_final.odb: $(PWR_RETIME)/retimed.def
$(PWR_TOP)/breakdown.rst: $(PWR_BAND)/totals.txt

PWR_TOP_FINAL := $(PWR_TOP)/stages/power_final
PWR_TOP_GDS   := $(PWR_TOP)/6_final.gds

$(PWR_TOP_GDS): $(PWR_TOP_FINAL).odb $(PWR_VIEWS)/views.txt
	@mkdir -p $(PWR_TOP)/stream
	@echo "gds: ddc_top, power recovery"
	$(call stream_top,$(PWR_TOP_FINAL).def,$(PWR_TOP)/stream,$(PWR_VIEWS)/ddc_band.lef,$(PWR_VIEWS)/ddc_band.gds,$@)
	@{ sha256sum $(sort $(addprefix $(PWR_VIEWS)/ddc_band,.lef .v _SS.lib _TT.lib _FF.lib)); echo ''; } | sha256sum \
	    > $(PWR_TOP)/band_views.hash

.PHONY: power-top power-all power-breakdown
power-top: $(PWR_TOP_GDS)
power-breakdown: $(PWR_BAND)/breakdown.rst $(PWR_TOP)/breakdown.rst
PWR_AFTER = $(foreach level,$(PWR_BAND) $(PWR_TOP),$(foreach corner,SS TT FF,$(level)/after/$(corner)_start.json \
    $(level)/after/$(corner)_final.json))
power-all: $(PWR_VIEWS)/views.txt $(PWR_TOP_GDS) power-breakdown power-picture $(PWR_AFTER)

# ---------------------------------------------------------------------------
# Own checks on the 1.2 layouts
# ---------------------------------------------------------------------------

# Flat timing, the clock report (compared with 1.1's, within 1 ps), scan
# shift of every chain with the 1.1 chain report (the chains are
# unchanged), the share of the fastest threshold voltage and the wire
# comparison with 1.1, on the recovered layouts. The four-state reset and divider phase runs are the
# 1.1 ones: the RTL is 1.1's and sign-off's equivalence ties each layout
# to it.
PWR_FLAT_VARIABLES = FLAT_DIR=$(PWR_TOP)/flat BAND_NETLIST=$(PWR_BAND_FINAL).v VIEW_DIR=$(PWR_VIEWS) \
    FLAT_TOP_FINAL=$(PWR_TOP_FINAL) BAND_SDC_FUNC=$(ECO_BAND_SDC)

.PHONY: power-flat-timing power-clock-report power-clock-compare power-clock-case power-scan power-vt-share power-checks

power-flat-timing:
	@$(MAKE) -s --no-print-directory flat-timing $(PWR_FLAT_VARIABLES)

power-clock-report:
	@$(MAKE) -s --no-print-directory clock-report $(PWR_FLAT_VARIABLES)

# $(call clock_pairs,DIR)
clock_pairs = $(foreach corner,SS TT FF,$(corner)=$(1)/clocks_$(corner).rpt)

power-clock-compare: power-clock-report
	@test -s $(ECO_TOP)/flat/clocks_SS.rpt || $(MAKE) -s --no-print-directory eco-qinv-clock-report
	python3 scripts/clock_compare.py --reference $(call clock_pairs,$(ECO_TOP)/flat) \
	    --report $(call clock_pairs,$(PWR_TOP)/flat) --limit-ps 1.0 --output $(PWR_TOP)/flat/clocks_against_1.1.txt

# The 1.0 clock report against 1.1's moved by up to 1.9 ps, so the
# comparison must refuse it.
power-clock-case:
	@mkdir -p $(PWR_DIR)/cases
	@$(call expect_fail,power_clock_old_report,$(PWR_DIR)/cases/clocks.log,moves by, \
	    python3 scripts/clock_compare.py --reference $(call clock_pairs,$(ECO_TOP)/flat) \
	        --report $(call clock_pairs,$(FLAT_DIR)) --limit-ps 1.0 --output $(PWR_DIR)/cases/clocks.txt)

power-scan: SCAN_REPORT = $(ECO_SCAN_REPORT)
power-scan: $(SCAN_CELLS)
	$(call scan_inputs,$(PWR_BAND_FINAL).v $(ECO_SCAN_REPORT) $(PWR_TOP_FINAL).v $(SCAN_TOP_LOG))
	$(call sim_pass,power_scan_band,scan_shift_tb,$(PWR_BAND_FINAL).v tests/sim/scan_shift_tb.sv,$(SCAN_CELLS),SCAN,gate, \
	    $(call band_chain_args,0))
	$(call sim_pass,power_scan_top,scan_shift_top_tb,$(PWR_BAND_FINAL).v $(PWR_TOP_FINAL).v tests/sim/scan_shift_tb.sv, \
	    $(SCAN_CELLS) $(SIM_SRAM),SCAN,gate,$(foreach band,0 2 4 6,$(call band_chain_args,$(band))) $(top_chain_args))

power-vt-share:
	@$(MAKE) -s --no-print-directory vt-share VT_NETLISTS="$(PWR_BAND_FINAL).v $(PWR_TOP_FINAL).v"

# Only the nets that the stage rerouted changed their wires, and no clock
# net changed at either level. A band DEF with one clock wire moved must
# be refused.
.PHONY: power-wires power-wires-case
power-wires:
	python3 scripts/def_wires.py --start $(ECO_STAGES)/eco_final.def --final $(PWR_BAND_FINAL).def \
	    --rerouted $(PWR_BAND)/reports/power_final.rerouted
	python3 scripts/def_wires.py --start $(ECO_TOP)/6_final.def --final $(PWR_TOP_FINAL).def \
	    --rerouted $(PWR_TOP)/reports/power_final.rerouted

power-wires-case:
	@mkdir -p $(PWR_DIR)/cases
	@python3 tests/cases/def_clock_wire.py $(PWR_BAND_FINAL).def $(PWR_DIR)/cases/clock_wire.def > /dev/null
	@$(call expect_fail,power_wires_clock,$(PWR_DIR)/cases/wires.log,clock nets changed, \
	    python3 scripts/def_wires.py --start $(PWR_BAND_FINAL).def --final $(PWR_DIR)/cases/clock_wire.def \
	        --rerouted $(PWR_BAND)/reports/power_final.rerouted)

power-checks: eco-qinv-sim-rtl power-scan power-flat-timing power-clock-compare power-clock-case power-arcs-case \
    power-vt-share power-wires power-wires-case

# ---------------------------------------------------------------------------
# Picture, hand-off and sign-off
# ---------------------------------------------------------------------------

# The band with every changed cell outlined
doc/images/ddc_band_power.png: $(PWR_BAND_GDS) flow/ddc_band/eco_picture.py
	@mkdir -p doc/images
	@PICTURE_GDS=$(PWR_BAND_GDS) PICTURE_PNG=$@ PICTURE_CELLS=$(PWR_BAND)/reports/power_final.boxes PICTURE_WIDTH=1000 \
	    klayout -zz -r flow/ddc_band/eco_picture.py
	@ls -l $@

.PHONY: power-picture
power-picture: doc/images/ddc_band_power.png

HANDOFF_RUNS_1.2 ?= ddc_band=B16 ddc_top=T12
PWR_HANDOFF      := $(BUILD)/handoff-1.2

PWR_HANDOFF_VARIABLES = HANDOFF=$(PWR_HANDOFF) HANDOFF_WORK=$(PWR_HANDOFF).work HANDOFF_SETS=1.2 \
    HANDOFF_BAND_FINAL=$(PWR_BAND_FINAL) HANDOFF_BAND_SDC_DIR=$(ECO_SRC)/constraints/ddc_band \
    HANDOFF_BAND_GDS=$(PWR_BAND_GDS) HANDOFF_BAND_VIEWS=$(PWR_VIEWS)/views.txt VIEW_DIR=$(PWR_VIEWS) \
    BAND_LEF=$(PWR_VIEWS)/ddc_band.lef BAND_NETLIST=$(PWR_VIEWS)/ddc_band.v BAND_GDS_VIEW=$(PWR_VIEWS)/ddc_band.gds \
    BAND_LIB_SS=$(PWR_VIEWS)/ddc_band_SS.lib BAND_LIB_TT=$(PWR_VIEWS)/ddc_band_TT.lib \
    BAND_LIB_FF=$(PWR_VIEWS)/ddc_band_FF.lib BAND_SDC_FUNC=$(ECO_BAND_SDC) \
    HANDOFF_TOP_GDS=$(PWR_TOP_GDS) HANDOFF_TOP_FINAL=$(PWR_TOP_FINAL) FLAT_TOP_FINAL=$(PWR_TOP_FINAL) \
    HANDOFF_TOP_BAND_HASH=$(PWR_TOP)/band_views.hash

.PHONY: power-handoff
power-handoff:
	@$(MAKE) -s --no-print-directory $(PWR_HANDOFF)/MANIFEST.txt $(PWR_HANDOFF_VARIABLES)
	@cat $(PWR_HANDOFF)/MANIFEST.txt

ifeq ($(filter 1.1 1.2,$(HANDOFF_SETS)),)
handoff: power-handoff
endif

.PHONY: signoff-band-power signoff-top-power
signoff-band-power: $(PWR_BAND_GDS) $(PWR_VIEWS)/views.txt
	$(SIGNOFF_CMD) run signoff/ddc_band_power.toml --out $(BUILD)/signoff/ddc_band-power -j $(SIGNOFF_JOBS) --record

signoff-top-power: $(PWR_TOP_GDS) | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-band-power)
	@test -s $(BUILD)/signoff/ddc_band-power/report.json \
	    || { echo "signoff-top-power: no recovered band sign-off report, run make signoff-band-power first"; exit 1; }
	$(SIGNOFF_CMD) run signoff/ddc_top_power.toml --out $(BUILD)/signoff/ddc_top-power -j $(SIGNOFF_JOBS) --record

# ---------------------------------------------------------------------------
# Breakdown tables for the power recovery record
# ---------------------------------------------------------------------------

# The record includes each level's breakdown as generated, under a header
# that names its generator.
runs/power_breakdown_%.rst: $(PWR_DIR)/%/breakdown.rst
	@{ echo ".. Generated by scripts/power_breakdown.py (make power-record) from the 1.1 layout of $*"; \
	   echo ".. and sign-off's workload activity; do not edit by hand."; echo; cat $<; } > $@
	@echo "record: $@"

.PHONY: power-record
power-record: runs/power_breakdown_ddc_band.rst runs/power_breakdown_ddc_top.rst

# ===========================================================================
# rules.mk : ddc_top synthesis, floorplan and placement
# ===========================================================================

ifeq ($(PART),ddc16)
TOP_NAME := ddc16_top
TOP_RTL   = $(addprefix $(BAND_SOURCE),$(wildcard rtl/common/*.sv) \
                $(filter-out rtl/top/ddc_top.sv rtl/top/coef_ram.sv,$(wildcard rtl/top/*.sv)) \
                rtl/top/ddc16_coef_ram.sv rtl/top/ddc16_top.sv)
else
TOP_NAME := ddc_top
TOP_RTL   = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
endif

TOP_DIR     := flow/ddc_top
TOP_BUILD   := $(BUILD)/$(TOP_NAME)
TOP_FINAL   := $(TOP_BUILD)/7_power
TOP_SDC     := $(BAND_SOURCE)constraints/ddc_top/func.sdc
TOP_THREADS ?= 4

# ---------------------------------------------------------------------------
# Band views
# ---------------------------------------------------------------------------

# The top reads the band views as they stand and never remakes them, so
# that a top run cannot start the band flow. Routed views carry their own
# list in routed.txt, and the top falls back to placement views without it.
BAND_LEF     := $(VIEW_DIR)/$(BAND_TOP).lef
BAND_NETLIST := $(VIEW_DIR)/$(BAND_TOP).v
BAND_LIB_SS  := $(VIEW_DIR)/$(BAND_TOP)_SS.lib
BAND_LIB_TT  := $(VIEW_DIR)/$(BAND_TOP)_TT.lib
BAND_LIB_FF  := $(VIEW_DIR)/$(BAND_TOP)_FF.lib
BAND_GDS_VIEW := $(VIEW_DIR)/$(BAND_TOP).gds
BAND_FILES   := $(BAND_LEF) $(BAND_NETLIST) $(BAND_LIB_SS) $(BAND_LIB_TT) $(BAND_LIB_FF)

$(TOP_BUILD)/band_views.hash: FORCE
	@for file in $(BAND_FILES); do [ -f $$file ] || { echo "missing band view: $$file"; exit 1; }; done
	$(call stamp,$@,$(BAND_FILES),)
	@if [ -f $(VIEW_DIR)/routed.txt ]; then echo "band views: routed"; else echo "band views: placement"; fi

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

TOP_STAMPS := $(TOP_BUILD)/stamps

$(TOP_STAMPS)/synth.hash: FORCE $(TOP_BUILD)/band_views.hash
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_BUILD)/band_views.hash tools/synth.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl, \
	    $(TOP_NAME) $(BAND_TOP) $(SRAM_NAME) $(LIBS_SS) $(SRAM_LIB) $(DONT_USE) $(KEEP_CELLS))

$(TOP_BUILD)/synth/netlist.v: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/synth/netlist.v: $(TOP_STAMPS)/synth.hash
	@echo "synthesis: $(TOP_NAME)"
	@$(call synthesize,$(TOP_NAME),$(TOP_RTL),$(TOP_SDC),$(BAND_TOP) $(SRAM_NAME), \
	    $(LIBS_SS) $(SRAM_LIB) $(BAND_LIB_SS),$(TOP_BUILD)/synth)

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

top_env = THREADS=$(TOP_THREADS) TOP=$(TOP_NAME) STAGE_DIR=$(TOP_BUILD) \
    BAND_MASTER=$(BAND_TOP) SRAM_NAME=$(SRAM_NAME) SCAN_BAND_HEAD=$(SCAN_BAND_HEAD) \
    TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
    MACRO_LEFS='$(SRAM_LEF) $(BAND_LEF)' \
    LIBS_SS='$(LIBS_SS)' MACRO_LIBS='$(SRAM_LIB) $(BAND_LIB_SS)' \
    KIT_RC='$(KIT_RC)' KIT_TRACKS='$(KIT_TRACKS)' DONT_USE='$(DONT_USE)' \
    FLOW_SDC=$(TOP_SDC) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
    NETLIST=$(TOP_BUILD)/synth/netlist.v \
    PLACE_SITE=asap7sc7p5t TAP_CELL=$(TAP_CELL) SCAN_CELL=$(SCAN_CELL) \
    FILL_CELLS='$(FILL_CELLS)'

# Floorplan (um): the derivation is in the floorplan document
ifeq ($(PART),ddc16)
STRIP_ROWS := 200
SCAN_BAND_HEAD := 30
else
STRIP_ROWS := 352
SCAN_BAND_HEAD := 0
endif
top_floorplan_env = \
    CHANNEL=10.0 EDGE_MARGIN_X=5.184 EDGE_MARGIN_Y=2.16 \
    STRIP_ROWS=$(STRIP_ROWS) BAND_GAP=2.16 SRAM_BOTTOM=2.16 SRAM_GAP=2.592 \
    SRAM_HALO=1.08 SRAM_PIN_HALO=4.32 TAP_DISTANCE=25

# Power grid (um): the derivation is in the floorplan document
BUMP_PITCH := 25.0
BUMP_EDGE  := 10.0
top_grid_env = \
    M5_PITCH=5.4 STRAP_PITCH=10.8 M8_PITCH=12.5 PAIR_GAP=1.6 \
    BUMP_PITCH=$(BUMP_PITCH) BUMP_EDGE=$(BUMP_EDGE) \
    CUT_PITCH_M6_M7=0.078 CUT_PITCH_M8_M9=0.114

# Placement. The strip is about 4% full. At a density of 0.55 the register
# port and bridge packed against their region's west edge, where every
# global route ran a few tracks over the adjusted capacity.
top_place_env = \
    PLACE_DENSITY=0.35 SCAN_SAMPLE_CHAIN=8 SCAN_CFG_CHAIN=9

# Spare groups about every 40 um along the strip, in the corridor above the
# SRAMs, each cell centre within SPARE_TOLERANCE of its grid point (um)
top_spare_env = \
    SPARE_GRID='line 40' SPARE_TOLERANCE=3.0 SPARE_REPORT=$(TOP_BUILD)/reports/spares.rpt

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

$(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/3_place.odb: THREADS = $(TOP_THREADS)

# Floorplan and placement follow their scripts, the netlist, the band
# views and their settings by content.
TOP_PLACE_SCRIPTS := $(addprefix $(TOP_DIR)/,floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl place.tcl scan_stitch.tcl \
    guide.tcl corners.tcl reports.tcl) flow/common/setup.tcl flow/common/checks.tcl flow/common/spares.tcl \
    $(PNR_HOOKS)

$(TOP_STAMPS)/1_floorplan.hash: FORCE $(TOP_BUILD)/synth/netlist.v
	$(call stamp,$@,$(TOP_BUILD)/synth/netlist.v $(TOP_SDC) $(TOP_BUILD)/band_views.hash $(TOP_PLACE_SCRIPTS), \
	    THREADS=$(TOP_THREADS) $(top_env) $(top_floorplan_env) $(top_grid_env))

$(TOP_STAMPS)/3_place.hash: FORCE $(TOP_BUILD)/1_floorplan.odb
	$(call stamp,$@,$(TOP_STAMPS)/1_floorplan.hash $(TOP_PLACE_SCRIPTS), \
	    THREADS=$(TOP_THREADS) $(top_env) $(top_floorplan_env) $(top_place_env) $(top_spare_env))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.hash
	@echo "stage: $(TOP_NAME) 1_floorplan"
	@env $(top_env) $(top_floorplan_env) $(top_grid_env) \
	    $(call run_pnr,$(TOP_DIR)/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)
	@grep -h "^outline\|^sram\|^pins\|^grid" $(TOP_BUILD)/1_floorplan.log

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/3_place.hash
	@echo "stage: $(TOP_NAME) 3_place"
	@env $(top_env) $(top_floorplan_env) $(top_place_env) $(top_spare_env) \
	    $(call run_pnr,$(TOP_DIR)/place.tcl,$(TOP_BUILD)/3_place.log)
	@sed -n '/^Slack at SS/,$$p' $(TOP_BUILD)/3_place_summary.rpt

# The picture is drawn by KLayout from the placed DEF, cells filled.
doc/images/$(TOP_NAME)_placed.png: $(TOP_BUILD)/3_place.odb $(TOP_DIR)/picture.py
	@mkdir -p doc/images
	@PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_PNG=$@ \
	    PICTURE_LEFS='$(CELL_LEFS) $(SRAM_LEF) $(BAND_LEF)' QT_QPA_PLATFORM=offscreen \
	    klayout -zz -r $(TOP_DIR)/picture.py > $(TOP_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	@cat $(TOP_BUILD)/picture.log

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: ddc_top-synth ddc_top-floorplan ddc_top-place ddc_top-picture ddc_top-early \
        ddc_top-check-floorplan ddc_top-check-cases

ddc_top-synth: $(TOP_BUILD)/synth/netlist.v
ddc_top-floorplan: $(TOP_BUILD)/1_floorplan.odb
ddc_top-place: $(TOP_BUILD)/3_place.odb
ddc_top-picture: doc/images/$(TOP_NAME)_placed.png

ddc_top-early: $(TOP_BUILD)/3_place.odb
	$(SIGNOFF_CMD) run signoff/$(TOP_NAME).toml --early $(TOP_BUILD)/3_place.def

ddc_top-check-floorplan: THREADS = $(TOP_THREADS)
ddc_top-check-floorplan: $(TOP_BUILD)/1_floorplan.odb
	@env $(top_env) CHECK_DEF=$(TOP_BUILD)/1_floorplan.def \
	    $(call run_pnr,$(TOP_DIR)/check_floorplan.tcl,$(TOP_BUILD)/check_floorplan.log)
	@grep "^check_floorplan" $(TOP_BUILD)/check_floorplan.log

# Each kept bad input must make the check report a fault, not merely stop.
ddc_top-check-cases: THREADS = $(TOP_THREADS)
ddc_top-check-cases: $(TOP_BUILD)/1_floorplan.odb
	@mkdir -p $(TOP_BUILD)/cases
	@for case in tests/cases/ddc_top/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    log=$(TOP_BUILD)/cases/$$name.log; \
	    if env $(top_env) CHECK_DEF=$(TOP_BUILD)/1_floorplan.def CHECK_CASE=$$case \
	            $(PNR_CMD) $(TOP_DIR)/check_floorplan.tcl > $$log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "check_floorplan: [0-9]* faults in" $$log || { tail -20 $$log; echo "FAIL $$name: the check stopped without a fault"; exit 1; }; \
	    echo "ok   $$name: $$(grep '^check_floorplan: ' $$log | grep -v -m1 ': case ')"; \
	done

# The placed top holds the stitched chains 8 and 9 and the spare flops, and
# a spare flop without its prefix must count as an unchained flop.
.PHONY: ddc_top-check-scan ddc_top-check-scan-case
ddc_top-check-scan ddc_top-check-scan-case: THREADS = $(TOP_THREADS)
ddc_top-check-scan: $(TOP_BUILD)/3_place.odb
	@env $(top_env) CHECK_DEF=$(TOP_BUILD)/3_place.def CHECK_SCAN=1 \
	    $(call run_pnr,$(TOP_DIR)/check_floorplan.tcl,$(TOP_BUILD)/check_scan.log)
	@grep "^check_floorplan" $(TOP_BUILD)/check_scan.log

ddc_top-check-scan-case: $(TOP_BUILD)/3_place.odb
	@mkdir -p $(TOP_BUILD)/cases
	@if env $(top_env) CHECK_DEF=$(TOP_BUILD)/3_place.def CHECK_SCAN=1 CHECK_CASE=tests/cases/ddc_top/scan/spare_unnamed.tcl \
	        $(PNR_CMD) $(TOP_DIR)/check_floorplan.tcl > $(TOP_BUILD)/cases/spare_unnamed.log 2>&1; then \
	    echo "FAIL spare_unnamed: the check passed a bad input"; exit 1; \
	fi
	@grep -q "check_floorplan: [0-9]* faults in" $(TOP_BUILD)/cases/spare_unnamed.log \
	    || { tail -20 $(TOP_BUILD)/cases/spare_unnamed.log; echo "FAIL spare_unnamed: the check stopped without a fault"; exit 1; }
	@echo "ok   spare_unnamed: $$(grep '^check_floorplan: ' $(TOP_BUILD)/cases/spare_unnamed.log | grep -v -m1 ': case ')"

# Supply feed points for the sign-off settings
.PHONY: ddc_top-bumps
ddc_top-bumps: $(TOP_BUILD)/1_floorplan.odb
	@python3 scripts/bump_points.py $(TOP_BUILD)/1_floorplan.def --pitch $(BUMP_PITCH) --edge $(BUMP_EDGE)

# A grid whose M8 pairs miss the bump rows must be refused.
.PHONY: ddc_top-bumps-case
ddc_top-bumps-case:
	@mkdir -p $(TOP_BUILD)/cases
	@if python3 scripts/bump_points.py tests/cases/ddc_top/bumps_off_row.def --pitch 25.0 --edge 10.0 \
	        > $(TOP_BUILD)/cases/bumps_off_row.log 2>&1; then \
	    echo "FAIL bumps_off_row: the generator passed a bad grid"; exit 1; \
	fi
	@grep -q "has no strap pair" $(TOP_BUILD)/cases/bumps_off_row.log \
	    || { cat $(TOP_BUILD)/cases/bumps_off_row.log; echo "FAIL bumps_off_row: stopped without the fault"; exit 1; }
	@echo "ok   bumps_off_row: $$(cat $(TOP_BUILD)/cases/bumps_off_row.log)"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The same check as for the band, on the placed top and on the final
# database and DEF (after power recovery), against the placement record of 3_place
TOP_SPARE_RECORD := $(TOP_BUILD)/reports/spares.rpt

.PHONY: ddc_top-spares-check ddc_top-spares-check-final ddc_top-spares-check-cases
ddc_top-spares-check ddc_top-spares-check-final ddc_top-spares-check-cases: THREADS = $(TOP_THREADS)

ddc_top-spares-check: $(TOP_BUILD)/3_place.odb
	@$(call check_spares,$(TOP_BUILD)/3_place.odb,$(TOP_BUILD)/check_spares.log,$(TOP_SPARE_RECORD), \
	    $(top_env) $(top_spare_env))

ddc_top-spares-check-final: $(TOP_FINAL).odb
	@$(call check_spares,$(TOP_FINAL).odb,$(TOP_BUILD)/check_spares_final.log,$(TOP_SPARE_RECORD), \
	    $(top_env) $(top_spare_env))
	@$(call check_spares,$(TOP_FINAL).def,$(TOP_BUILD)/check_spares_final_def.log,$(TOP_SPARE_RECORD), \
	    $(top_env) $(top_spare_env))

ddc_top-spares-check-cases: $(TOP_BUILD)/3_place.odb
	@$(call spare_cases,$(TOP_BUILD)/3_place.odb,$(TOP_BUILD)/cases/spares,$(TOP_SPARE_RECORD), \
	    $(top_env) $(top_spare_env))

# Clock tree, routing, final views, GDS and the timing reports
include $(TOP_DIR)/route.mk

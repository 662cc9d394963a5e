# ===========================================================================
# Makefile : synthesis, band flow, band views and checks
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS ?= 8
BUILD   := build
PART    ?= ddc

include tools/tools.mk
include flow/common/kit.mk
include flow/ddc_band/config.mk

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# The words are quoted for the shell, so settings with quotes stamp as
# they read.
shell_quote = '$(subst ','\'',$(1))'

# A stage runs again only when the hash of its inputs changes, so a fresh
# checkout or a touched file with the same content rebuilds nothing.
# $(call stamp,TARGET,FILES,WORDS)

define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo $(call shell_quote,$(strip $(3))); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Band synthesis
# ---------------------------------------------------------------------------

BAND_SYNTH := $(BUILD)/synth/$(BAND_TOP)
BAND_DIR   := $(BUILD)/$(BAND_TOP)
STAGE_DIR  := $(BAND_DIR)/stages

# The power recovery stage writes the band's final database.
BAND_FINAL := $(STAGE_DIR)/12_power
REPORT_DIR := $(BAND_DIR)/reports
STAMPS     := $(BAND_DIR)/stamps

SYNTH_SETTINGS := $(LIBS_SS) $(DONT_USE) $(KEEP_CELLS) TAPS=$(BAND_TAPS)

$(BAND_SYNTH)/inputs.hash: FORCE
	$(call stamp,$@,$(BAND_RTL) $(BAND_SDC_FUNC) tools/synth.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl,$(SYNTH_SETTINGS))

$(BAND_SYNTH)/netlist.v: $(BAND_SYNTH)/inputs.hash
	@echo "synthesis: $(BAND_TOP)"
	@$(call synthesize,$(BAND_TOP),$(BAND_RTL),$(BAND_SDC_FUNC),,$(LIBS_SS),$(BAND_SYNTH),TAPS=$(BAND_TAPS))
	cat $(BAND_SYNTH)/cells.rpt

.PHONY: synth-band
synth-band: $(BAND_SYNTH)/netlist.v

# ---------------------------------------------------------------------------
# Band flow
# ---------------------------------------------------------------------------

export THREADS TECH_LEF CELL_LEFS LIBS_SS KIT_RC KIT_TRACKS DONT_USE SCAN_CELL TAP_CELL
export OUTLINE_SPARES CORE_UTILIZATION ASPECT CORE_MARGIN PLACE_SITE TAP_DISTANCE PIN_LAYER PIN_ORDER COEF_ORDER
export SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT
export SCAN_OUT_CELL SCAN_BUF_CELL SCAN_BUF_FANOUT PLACE_DENSITY PLACE_SEED
export SPARE_PREFIX SPARE_GATES SPARE_FLOP SPARE_TIE SPARE_GRID SPARE_TOLERANCE
export SPARE_REPORT := $(REPORT_DIR)/spares.rpt
export STAGE_DIR REPORT_DIR SRAM_LEF SRAM_NAME
export TOP     := $(BAND_TOP)
export NETLIST := $(BAND_SYNTH)/netlist.v
export FLOW_SDC := $(BAND_SDC_FUNC)

FLOW_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/ddc_band/config.mk flow/common/kit.mk
BAND_STAGES := 1_floorplan 2_scan_swap 3_pdn 4_place_initial 5_scan_stitch 6_place

stage_script_1_floorplan      := floorplan
stage_script_2_scan_swap      := scan_swap
stage_script_3_pdn            := pdn
stage_script_4_place_initial  := place_initial
stage_script_5_scan_stitch    := scan_stitch
stage_script_6_place          := place

stage_input_1_floorplan      := $(BAND_SYNTH)/netlist.v
stage_input_2_scan_swap      := $(STAMPS)/1_floorplan.hash
stage_input_3_pdn            := $(STAMPS)/2_scan_swap.hash
stage_input_4_place_initial  := $(STAMPS)/3_pdn.hash
stage_input_5_scan_stitch    := $(STAMPS)/4_place_initial.hash
stage_input_6_place          := $(STAMPS)/5_scan_stitch.hash

stage_before_2_scan_swap     := $(STAGE_DIR)/1_floorplan.odb
stage_before_3_pdn           := $(STAGE_DIR)/2_scan_swap.odb
stage_before_4_place_initial := $(STAGE_DIR)/3_pdn.odb
stage_before_5_scan_stitch   := $(STAGE_DIR)/4_place_initial.odb
stage_before_6_place         := $(STAGE_DIR)/5_scan_stitch.odb

stage_files_5_scan_stitch    := flow/common/spares.tcl
stage_settings_5_scan_stitch  = $(SPARE_PREFIX) $(SPARE_GATES) $(SPARE_FLOP) $(SPARE_TIE) $(SPARE_GRID)

STAGE_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(LIBS_SS) $(DONT_USE) $(CORE_UTILIZATION) $(ASPECT) OUTLINE_SPARES=$(OUTLINE_SPARES) \
    $(CORE_MARGIN) $(TAP_DISTANCE) $(PIN_LAYER) $(PIN_ORDER) $(COEF_ORDER) $(SIGNAL_LAYERS) \
    $(CLOCK_LAYERS) $(SCAN_CHAINS) $(SCAN_OUT_CELL) $(SCAN_BUF_FANOUT) $(PLACE_DENSITY) $(PLACE_SEED)

define band_stage
$(STAMPS)/$(1).hash: FORCE $(stage_before_$(1)) $(filter %.v,$(stage_input_$(1)))
	$$(call stamp,$$@,flow/ddc_band/$(stage_script_$(1)).tcl $(FLOW_COMMON) $(BAND_SDC_FUNC) $(stage_input_$(1)) \
	    $(stage_files_$(1)),$$(STAGE_SETTINGS) $$(stage_settings_$(1)))

$(STAGE_DIR)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(STAGE_DIR) $(REPORT_DIR)
	@echo "stage: $(1)"
	@$$(call run_pnr,flow/ddc_band/$(stage_script_$(1)).tcl,$(BAND_DIR)/$(1).log)
	@grep -h "^outline\|^pins:\|^scan_\|^checks:\|^divider:\|^slack:\|^route:" $(BAND_DIR)/$(1).log || true

.PHONY: band-$(stage_script_$(1))
band-$(stage_script_$(1)): $(STAGE_DIR)/$(1).odb
endef
$(foreach stage,$(BAND_STAGES),$(eval $(call band_stage,$(stage))))

$(STAMPS)/report.hash: FORCE $(STAGE_DIR)/6_place.odb
	$(call stamp,$@,flow/ddc_band/report.tcl $(FLOW_COMMON) $(BAND_SDC_FUNC) $(STAMPS)/6_place.hash,$(STAGE_SETTINGS))

$(REPORT_DIR)/slack.rpt: $(STAMPS)/report.hash
	@$(call run_pnr,flow/ddc_band/report.tcl,$(BAND_DIR)/report.log)
	cat $(REPORT_DIR)/cells.rpt $(REPORT_DIR)/slack.rpt

.PHONY: band-report band
band-report: $(REPORT_DIR)/slack.rpt
band: band-report

# ---------------------------------------------------------------------------
# Band flow after placement
# ---------------------------------------------------------------------------

# Clock tree, hold repair in shift mode, global route, detailed route and
# fill, each from the database of the stage before. These stages are
# outside CI.
export LIBS_FF KIT_RCX FILL_CELLS CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_CLUSTER_SIZE CLOCK_MAX_SKEW
export CLOCK_WIRE_LAYER CLOCK_GATE_CLASSES CLOCK_GATE_TOLERANCE CLOCK_GATE_REACH CLOCK_GATE_TRIES DIVIDER_MUXES DIVIDER_FLOP DIVIDER_DATA_BUFFER DIVIDER_LEAD TAP_CORNER
export SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT PORT_BUFFER
export SHIFT_SDC := $(BAND_SDC_SHIFT)

ROUTE_STAGES := 7_cts 8_shift 9_grt 10_route 11_final

stage_script_7_cts    := cts
stage_script_8_shift  := shift_hold
stage_script_9_grt    := grt
stage_script_10_route := route
stage_script_11_final := final

stage_input_7_cts     := $(STAMPS)/6_place.hash
stage_input_8_shift   := $(STAMPS)/7_cts.hash
stage_input_9_grt     := $(STAMPS)/8_shift.hash
stage_input_10_route  := $(STAMPS)/9_grt.hash
stage_input_11_final  := $(STAMPS)/10_route.hash

stage_before_7_cts    := $(STAGE_DIR)/6_place.odb
stage_before_8_shift  := $(STAGE_DIR)/7_cts.odb
stage_before_9_grt    := $(STAGE_DIR)/8_shift.odb
stage_before_10_route := $(STAGE_DIR)/9_grt.odb
stage_before_11_final := $(STAGE_DIR)/10_route.odb

# The thread count is one of the stamped settings, so each database is
# remade at the count it is stamped with.
ROUTE_SETTINGS = THREADS=$(THREADS) $(LIBS_FF) $(KIT_RCX) $(FILL_CELLS) $(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER) \
    $(CLOCK_CLUSTER_SIZE) $(CLOCK_MAX_SKEW) $(CLOCK_WIRE_LAYER) $(CLOCK_GATE_CLASSES) $(CLOCK_GATE_TOLERANCE) $(CLOCK_GATE_REACH) $(CLOCK_GATE_TRIES) $(DIVIDER_MUXES) $(DIVIDER_FLOP) \
    $(DIVIDER_DATA_BUFFER) $(DIVIDER_LEAD) $(TAP_CORNER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_ADJUSTMENT) \
    $(PORT_BUFFER)

$(foreach stage,$(ROUTE_STAGES),$(eval stage_files_$(stage) := flow/common/corners.tcl flow/common/clock_gates.tcl))
stage_files_8_shift += $(BAND_SDC_SHIFT)
$(foreach stage,$(ROUTE_STAGES),$(eval stage_settings_$(stage) = $$(ROUTE_SETTINGS)))
$(foreach stage,$(ROUTE_STAGES),$(eval $(call band_stage,$(stage))))

# ---------------------------------------------------------------------------
# Band GDS
# ---------------------------------------------------------------------------

# KLayout streams the final DEF with the platform's layer map and the cell
# layouts as instances. Its technology file finds the LEFs relative to the
# DEF's folder, so it is written for the stage folder at run time. The
# platform's DEF is in 1 nm units against its 0.25 nm database unit, which
# the reader warns of and converts.
BAND_GDS   := $(BAND_DIR)/final.gds
KIT_LYT    := $(KIT_DIR)/KLayout/asap7.lyt
KIT_GDS    := $(foreach vt,$(VT_LIST),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
STREAM_DIR := $(BAND_DIR)/stream

# $(call stream_band,DEF,STREAM_DIR,GDS)
define stream_band
	@mkdir -p $(2)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	    --output $(2)/asap7.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) \
	    --reference-dir $(patsubst %/,%,$(dir $(1))) > $(2)/tech.log 2>&1
	@klayout -zz -rd design_name=$(BAND_TOP) -rd in_def=$(1) \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(2)/$(BAND_TOP).gds \
	    -rd tech_file=$(2)/asap7.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(2)/stream.log 2>&1 \
	    || { tail -20 $(2)/stream.log; exit 1; }
	@if grep -i "error\|warn" $(2)/stream.log | grep -v "DEF UNITS does not match reader DBU"; then \
	    echo "gds: the stream log has the messages above"; exit 1; fi
	@mv $(2)/$(BAND_TOP).gds $(3)
	@ls -l $(3)
endef

$(BAND_GDS): $(BAND_FINAL).odb
	@echo "gds: $(BAND_TOP)"
	$(call stream_band,$(BAND_FINAL).def,$(STREAM_DIR),$@)

.PHONY: band-gds band-final
band-gds: $(BAND_GDS)
band-final: $(BAND_GDS)

# Routing layers of the final GDS, drawn by KLayout
doc/images/$(BAND_TOP)_routed.png: $(BAND_GDS) flow/ddc_band/picture.py
	@mkdir -p doc/images
	@PICTURE_GDS=$(BAND_GDS) PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	    klayout -zz -r flow/ddc_band/picture.py
	@ls -l $@

# The same with the spare cells and register clock gates outlined
doc/images/$(BAND_TOP)_marked.png: $(BAND_GDS) $(BAND_FINAL).odb flow/ddc_band/marked_picture.py flow/ddc_band/marked_cells.tcl
	@mkdir -p doc/images
	@MARKED_DB=$(BAND_FINAL).odb MARKED_OUT=$(BAND_DIR)/marked_cells.txt \
	    $(PNR_CMD) flow/ddc_band/marked_cells.tcl > $(BAND_DIR)/marked_cells.log 2>&1 \
	    || { tail -5 $(BAND_DIR)/marked_cells.log; exit 1; }
	@PICTURE_GDS=$(BAND_GDS) PICTURE_CELLS=$(BAND_DIR)/marked_cells.txt PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	    klayout -zz -r flow/ddc_band/marked_picture.py
	@ls -l $@

.PHONY: band-picture
band-picture: doc/images/$(BAND_TOP)_routed.png doc/images/$(BAND_TOP)_marked.png

# ---------------------------------------------------------------------------
# Band views
# ---------------------------------------------------------------------------

# Views of the placed band, before any clock tree: ideal clocks and
# placement parasitics. Each corner's Liberty comes from a session of its own.
export VIEW_DIR := $(BAND_DIR)/views
VIEW_CORNERS := SS TT FF
BAND_VIEW_FILES := $(addprefix $(VIEW_DIR)/$(BAND_TOP),.lef .v .def $(VIEW_CORNERS:%=_%.lib))

VIEW_SCRIPTS := flow/ddc_band/abstract.tcl flow/ddc_band/timing_view.tcl flow/common/corners.tcl

$(STAMPS)/views.hash: FORCE $(STAGE_DIR)/6_place.odb
	$(call stamp,$@,$(VIEW_SCRIPTS) $(FLOW_COMMON) \
	    $(BAND_SDC_FUNC) $(STAMPS)/6_place.hash,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

# $(call write_views,STAGE,PARASITICS,LOG_PREFIX)
write_views = \
    VIEW_STAGE=$(1) $(call run_pnr,flow/ddc_band/abstract.tcl,$(BAND_DIR)/$(3)_abstract.log) && \
    $(foreach corner,$(VIEW_CORNERS),VIEW_STAGE=$(1) VIEW_PARASITICS=$(2) VIEW_CORNER=$(corner) \
        VIEW_LIBS='$(LIBS_$(corner))' $(call run_pnr,flow/ddc_band/timing_view.tcl,$(BAND_DIR)/$(3)_$(corner).log) &&) true

# Routed views newer than the placed band are kept.
$(BAND_VIEW_FILES) &: $(STAMPS)/views.hash
	@mkdir -p $(VIEW_DIR)
	@if [ $(VIEW_DIR)/routed.txt -nt $(STAGE_DIR)/6_place.odb ]; then \
	    echo "views: $(BAND_TOP), routed views kept"; touch $(BAND_VIEW_FILES); \
	else \
	    echo "views: $(BAND_TOP)"; rm -f $(VIEW_DIR)/routed.txt; \
	    $(call write_views,6_place,placement,views); \
	fi
	@ls $(BAND_VIEW_FILES)

.PHONY: band-views
band-views: $(BAND_VIEW_FILES)

# Views of the routed band, with the built tree and extracted wires, in
# place of the placement-stage ones, its GDS, and one SPEF per corner for
# flat timing. A later change of the placed band writes placement views
# again at the next make band-views.
ROUTED_VIEWS := $(VIEW_DIR)/routed.txt

$(STAMPS)/views_routed.hash: FORCE $(BAND_FINAL).odb
	$(call stamp,$@,$(VIEW_SCRIPTS) $(FLOW_COMMON) \
	    $(BAND_SDC_FUNC) $(BAND_FINAL).def,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(KIT_RCX))

$(ROUTED_VIEWS): $(STAMPS)/views_routed.hash $(BAND_GDS)
	@mkdir -p $(VIEW_DIR)
	@echo "views: $(BAND_TOP), routed"
	@$(call write_views,$(notdir $(BAND_FINAL)),extracted,views_routed)
	@cp $(BAND_GDS) $(VIEW_DIR)/$(BAND_TOP).gds
	@ls $(BAND_VIEW_FILES) $(VIEW_DIR)/$(BAND_TOP).gds $(VIEW_CORNERS:%=$(VIEW_DIR)/$(BAND_TOP)_%.spef) | tee $@.new
	@mv $@.new $@

.PHONY: band-views-routed
band-views-routed: $(ROUTED_VIEWS)

# ---------------------------------------------------------------------------
# Band checks
# ---------------------------------------------------------------------------

.PHONY: band-equiv band-equiv-case band-early band-floorplan-check floorplan-check-cases

band-equiv: $(STAGE_DIR)/6_place.odb
	@$(call equivalence,$(BAND_TOP),$(BAND_RTL),$(STAGE_DIR)/6_place.v,$(BAND_SYNTH)/stages, \
	    $(LIBS_SS),$(BAND_DIR)/equiv,clk_fs,$(SCAN_OUT))

# The same check must refuse a netlist with two input bits swapped.
band-equiv-case: $(STAGE_DIR)/6_place.odb
	@mkdir -p $(BAND_DIR)/cases
	@python3 tests/cases/equiv_swap.py $(STAGE_DIR)/6_place.v $(BAND_DIR)/cases/equiv_swap.v
	@if $(call equivalence,$(BAND_TOP),$(BAND_RTL),$(BAND_DIR)/cases/equiv_swap.v,$(BAND_SYNTH)/stages, \
	    $(LIBS_SS),$(BAND_DIR)/cases/equiv,clk_fs,$(SCAN_OUT)); then \
	    echo "FAIL equiv_swap: the check passed a bad netlist"; exit 1; \
	fi; echo "ok   equiv_swap: rejected"

band-early: $(STAGE_DIR)/6_place.odb
	$(SIGNOFF_CMD) run signoff/$(BAND_TOP).toml --early $(STAGE_DIR)/6_place.def

# The whole sign-off of the routed band, and its timing and electrical
# checks alone between layout changes, each in a folder of its own
SIGNOFF_JOBS ?= 4

.PHONY: signoff-band signoff-band-timing
signoff-band: $(BAND_GDS)
	$(SIGNOFF_CMD) run signoff/$(BAND_TOP).toml --out $(BUILD)/signoff/$(BAND_TOP) -j $(SIGNOFF_JOBS) --record

signoff-band-timing: $(BAND_GDS)
	$(SIGNOFF_CMD) run signoff/$(BAND_TOP).toml --only slack,electrical --out $(BUILD)/signoff/$(BAND_TOP)_timing \
	    -j $(SIGNOFF_JOBS)

band-floorplan-check: $(STAGE_DIR)/6_place.odb
	@$(call run_pnr,scripts/check_floorplan.tcl,$(BAND_DIR)/check_floorplan.log)
	grep "^check_floorplan" $(BAND_DIR)/check_floorplan.log

# Each kept bad input must make the check fail.
floorplan-check-cases: $(STAGE_DIR)/6_place.odb
	@mkdir -p $(BAND_DIR)/cases
	@for case in tests/cases/ddc_band/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if CHECK_CASE=$$case $(PNR_CMD) scripts/check_floorplan.tcl > $(BAND_DIR)/cases/$$name.log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad input"; exit 1; \
	    fi; \
	    echo "ok   $$name: $$(grep -m1 -E '^check_floorplan: FAIL|^Error' $(BAND_DIR)/cases/$$name.log)"; \
	done

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spares of the placed band and of the final database and DEF, each
# against the placement record of the stage that inserted them
.PHONY: band-spares-check band-spares-check-final spares-check-cases

# $(call check_spares,DATABASE,LOG,RECORD[,ENV])
check_spares = env $(4) SPARE_REFERENCE=$(3) CHECK_DB=$(1) \
    $(PNR_CMD) scripts/check_spares.tcl > $(2) 2>&1 || { grep "^check_spares" $(2) || tail -5 $(2); exit 1; }; \
    grep "^check_spares: PASS" $(2)

band-spares-check: $(STAGE_DIR)/6_place.odb
	@$(call check_spares,$(STAGE_DIR)/6_place.odb,$(BAND_DIR)/check_spares.log,$(SPARE_REPORT))

band-spares-check-final: $(BAND_FINAL).odb
	@$(call check_spares,$(BAND_FINAL).odb,$(BAND_DIR)/check_spares_final.log,$(SPARE_REPORT))
	@$(call check_spares,$(BAND_FINAL).def,$(BAND_DIR)/check_spares_final_def.log,$(SPARE_REPORT))

# Each kept bad input must make the check fail with a FAIL line.
# $(call spare_cases,DATABASE,LOG_DIR,RECORD[,ENV])
spare_cases = mkdir -p $(2); \
    for case in tests/cases/spares/*.tcl; do \
        name=$$(basename $$case .tcl); \
        if env $(4) SPARE_REFERENCE=$(3) CHECK_DB=$(1) CHECK_CASE=$$case \
                $(PNR_CMD) scripts/check_spares.tcl > $(2)/$$name.log 2>&1; then \
            echo "FAIL $$name: the check passed a bad input"; exit 1; \
        fi; \
        grep -q "^check_spares: FAIL [0-9]* misses" $(2)/$$name.log \
            || { tail -5 $(2)/$$name.log; echo "FAIL $$name: the check stopped without a verdict"; exit 1; }; \
        echo "ok   $$name: $$(grep -m1 '^check_spares: FAIL' $(2)/$$name.log)"; \
    done

spares-check-cases: $(STAGE_DIR)/6_place.odb
	@$(call spare_cases,$(STAGE_DIR)/6_place.odb,$(BAND_DIR)/cases/spares,$(SPARE_REPORT))
	@if env CHECK_DB=$(BAND_DIR)/missing.odb $(PNR_CMD) scripts/check_spares.tcl > $(BAND_DIR)/cases/spares/missing.log 2>&1; then \
	    echo "FAIL missing: the check passed without a database"; exit 1; fi
	@grep -q "^check_spares: FAIL 1 misses" $(BAND_DIR)/cases/spares/missing.log \
	    || { tail -5 $(BAND_DIR)/cases/spares/missing.log; echo "FAIL missing: the check stopped without a verdict"; exit 1; }
	@echo "ok   missing: $$(grep -m1 '^check_spares: FAIL' $(BAND_DIR)/cases/spares/missing.log)"

# The spare list of the integration notes, from both levels' placement
# records; the final databases are held to those records by the spare
# checks. Each kept bad record must be refused.
SPARE_LIST := doc/spare_list.rst

.PHONY: spare-list spare-list-cases
spare-list: $(STAGE_DIR)/6_place.odb $(BUILD)/ddc_top/3_place.odb
	python3 scripts/spare_table.py --level ddc_band $(SPARE_REPORT) --level ddc_top $(BUILD)/ddc_top/reports/spares.rpt \
	    $(SPARE_USED_ARGS) --output $(SPARE_LIST)

spare-list-cases:
	@mkdir -p $(TEST_DIR)
	@for record in tests/cases/spares_record/*.rpt; do \
	    if python3 scripts/spare_table.py --level case $$record --output $(TEST_DIR)/spare_case.rst \
	        > $(TEST_DIR)/spare_case.log 2>&1; then echo "FAIL $$record: a bad record passed"; exit 1; fi; \
	    echo "ok   $$(basename $$record .rpt): $$(tail -1 $(TEST_DIR)/spare_case.log)"; \
	done
	@for list in tests/cases/spares_used/*.rpt; do \
	    if python3 scripts/spare_table.py --level ddc_band tests/cases/spares_used/record.txt \
	        --used ddc_band 2.1 $$list --output $(TEST_DIR)/spare_case.rst > $(TEST_DIR)/spare_case.log 2>&1; then \
	        echo "FAIL $$list: a bad used-spare list passed"; exit 1; fi; \
	    echo "ok   $$(basename $$list .rpt): $$(tail -1 $(TEST_DIR)/spare_case.log)"; \
	done

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

-include flow/ddc_top/rules.mk
-include tests/sim/rules.mk
-include tests/sim/gates.mk
include flow/handoff.mk
include flow/power.mk
include flow/eco_qrail.mk
include flow/ddc16.mk

# ---------------------------------------------------------------------------
# Entry points
# ---------------------------------------------------------------------------

.PHONY: all signoff ci clean-band check-tools

# Every result of both levels from the committed files: the routed band and
# its views, the routed top with the band merged, and both layout pictures
all: band band-floorplan-check band-equiv band-final band-views-routed band-picture \
    ddc_top-gds ddc_top-routed-picture

# Both levels to GDS, the whole sign-off of each level, the project's own
# checks of what the sign-off command does not measure (spare cells on the
# final databases among them), then the same for the QRAIL ECO of release
# 2.1 on the 2.0 layouts, the hand-off of both releases, and all of this
# for the 16-tap derivative.
SIGNOFF_CHECKS := signoff-band signoff-top flat-timing clock-report flat-timing-cases clock-report-cases check-sim \
    vt-share band-spares-check-final ddc_top-spares-check-final ddc_top-route-case
ifeq ($(PART),ddc16)
SIGNOFF_PART := ddc16-release-sums handoff
else
SIGNOFF_PART := spare-list gate-measured gate-measured-case $(ECO_SIGNOFF_TARGETS) handoff
SIGNOFF_DERIVATIVE := ddc16-signoff
endif

# The 16-tap derivative builds and signs off in a make of its own, beside
# the 2.x part under -j.
signoff: all $(SIGNOFF_CHECKS) $(SIGNOFF_PART) $(SIGNOFF_DERIVATIVE)

# The checks follow the layouts and the top follows the routed band views,
# also under make -j, where prerequisites otherwise run side by side.
ifneq ($(filter all signoff,$(MAKECMDGOALS)),)
$(TOP_BUILD)/band_views.hash: | band-views-routed
endif
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(SIGNOFF_CHECKS) $(SIGNOFF_PART): | all
endif

check-tools:
	@for tool in $(firstword $(SYNTH_CMD)) $(word 1,$(PNR_CMD)) $(firstword $(EQUIV_CMD)) \
	    $(firstword $(SIM_CMD)) $(SIGNOFF_CMD) openroad python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Band flow and its checks, band views, the top on them, then the early
# sign-off runs of both levels on their placed DEFs, for both parts
ci: ddc16-ci band band-floorplan-check floorplan-check-cases band-spares-check spares-check-cases \
    band-equiv band-equiv-case band-views \
    ddc_top-place ddc_top-check-floorplan ddc_top-check-cases ddc_top-bumps-case ddc_top-check-scan \
    ddc_top-check-scan-case ddc_top-spares-check ddc_top-spares-check-cases band-early ddc_top-early \
    check-scan-placed check-scan-case vt-share-placed

clean-band:
	rm -rf $(BAND_SYNTH) $(BAND_DIR)

# ---------------------------------------------------------------------------
# Tests named in the README
# ---------------------------------------------------------------------------

TEST_DIR    := $(BUILD)/test
TEST_CHECKS ?= lock,design,bench,coverage,mutants

# The generated sine table must match its formula, and a copy with one
# altered entry must be refused.
.PHONY: test table-check table-check-case
table-check:
	python3 scripts/gen_sincos_table.py --check

table-check-case:
	@mkdir -p $(TEST_DIR)
	@sed 's/8'"'"'d128: quarter_wave = 8'"'"'d\([0-9]*\);/8'"'"'d128: quarter_wave = 8'"'"'d1;/' \
	    rtl/band/sincos_table.sv > $(TEST_DIR)/sincos_table_bad.sv
	@if cmp -s rtl/band/sincos_table.sv $(TEST_DIR)/sincos_table_bad.sv; then \
	    echo "FAIL table case: no entry was altered"; exit 1; fi
	@if python3 scripts/gen_sincos_table.py --check --file $(TEST_DIR)/sincos_table_bad.sv; then \
	    echo "FAIL table case: an altered table passed"; exit 1; fi
	@echo "ok   table case: altered table refused"

# The configurations run side by side, each with half the threads,
# and each one's output is printed when all have ended. The QRAIL ECO's
# band configuration judges the patched copy of the sources.
TEST_CONFIGS := ddc_top ddc_band ddc_band_qrail ddc16_band ddc16_top
TEST_JOBS    := $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )))

test: ddc16-sources ddc16-test table-check table-check-case check-sim-rtl check-bench-nco check-reset-x-case check-dividers-case \
    check-bench-reset-case check-bench-port-case vt-share-case spare-list-cases gate-checks eco-qrail-sim-bench \
    eco-qrail-bench-case eco-qrail-bench-mutant
	@mkdir -p $(TEST_DIR)
	@rm -f $(TEST_CONFIGS:%=$(TEST_DIR)/%.status)
	@for config in $(TEST_CONFIGS); do \
	    checks=$(TEST_CHECKS); \
	    ( status=0; $(SIGNOFF_CMD) run signoff/$$config.toml -j $(TEST_JOBS) --only $$checks \
	        --out $(BUILD)/signoff/$$config.test > $(TEST_DIR)/$$config.log 2>&1 || status=$$?; \
	      echo $$status > $(TEST_DIR)/$$config.status ) & \
	done; wait
	@failed=0; for config in $(TEST_CONFIGS); do \
	    echo "signoff run signoff/$$config.toml"; cat $(TEST_DIR)/$$config.log; \
	    [ "$$(cat $(TEST_DIR)/$$config.status 2>/dev/null)" = 0 ] || failed=1; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# SLVT share per level
# ---------------------------------------------------------------------------

# At most 35% of each level's cells may be SLVT. A netlist with half of its
# logic cells in SLVT must be refused.
VT_NETLISTS ?= $(BAND_FINAL).v $(TOP_FINAL).v
VT_READS    ?= $(BAND_FINAL).odb $(TOP_FINAL).odb

.PHONY: vt-share vt-share-case
vt-share: $(VT_READS)
	@test -n "$(VT_NETLISTS)" || { echo "vt_share FAIL: no final netlist built"; exit 1; }
	python3 scripts/vt_share.py --max-slvt 35 $(VT_NETLISTS)

vt-share-case:
	@if python3 scripts/vt_share.py --max-slvt 35 tests/cases/vt_slvt_heavy.v; then \
	    echo "FAIL vt case: an SLVT-heavy netlist passed"; exit 1; fi
	@echo "ok   vt case: SLVT-heavy netlist refused"

.PHONY: vt-share-placed
vt-share-placed:
	$(MAKE) -s vt-share VT_NETLISTS="$(STAGE_DIR)/6_place.v $(TOP_BUILD)/3_place.v" \
	    VT_READS="$(STAGE_DIR)/6_place.odb $(TOP_BUILD)/3_place.odb"

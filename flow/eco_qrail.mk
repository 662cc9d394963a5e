# ===========================================================================
# eco_qrail.mk : release 2.1 QRAIL metal-only ECO on the 2.0 band
# ===========================================================================

# The 2.0 sources stay as they are. The ECO's RTL, model, testbench and run
# lists are patches in eco/qrail/, applied here to a copy, and the design
# descriptions of both levels are rewritten to name the copy.
ECO_NAME    := qrail
ECO_DIR     := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED  := rtl model tb constraints designs

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

ECO_SOURCES := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

$(ECO_DIR)/sources.hash: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_SOURCES),$(ECO_COPIED))

# $(call patched_copy,SOURCE_DIR,PATCHES)
define patched_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r --parents $(ECO_SOURCES) $(1)/
	@for patch in $(2); do \
	    patch -s -d $(1) -p1 --no-backup-if-mismatch < $$patch \
	        || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	    echo "applied: $$patch"; \
	done
	@find $(1) -name '*.rej' -o -name '*.orig' | grep . && { echo "FAIL eco: rejects left"; exit 1; } || true
	@for json in $(1)/designs/*.json; do \
	    sed -i -E 's#"((rtl|model|tb|constraints)/[^"]*)"#"$(1)/\1"#' $$json; \
	done
	@cd $(1) && find . -type f | sort > applied.txt
endef

$(ECO_SRC)/applied.txt: $(ECO_DIR)/sources.hash
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

.PHONY: eco-qrail-sources
eco-qrail-sources: $(ECO_SRC)/applied.txt

# ---------------------------------------------------------------------------
# Synthesis of the patched band
# ---------------------------------------------------------------------------

# The reference of the equivalence check. The layout takes none of its
# cells: the ECO stage builds the new logic from the 2.0 spares.
ECO_BAND_RTL  := $(addprefix $(ECO_SRC)/,$(BAND_RTL))
ECO_BAND_SDC  := $(ECO_SRC)/$(BAND_SDC_FUNC)
ECO_SYNTH     := $(ECO_DIR)/synth

$(ECO_SYNTH)/inputs.hash: FORCE $(ECO_SRC)/applied.txt
	$(call stamp,$@,$(ECO_BAND_RTL) $(ECO_BAND_SDC) tools/synth.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl,$(SYNTH_SETTINGS))

$(ECO_SYNTH)/netlist.v: $(ECO_SYNTH)/inputs.hash
	@echo "synthesis: $(BAND_TOP), ECO $(ECO_NAME)"
	@$(call synthesize,$(BAND_TOP),$(ECO_BAND_RTL),$(ECO_BAND_SDC),,$(LIBS_SS),$(ECO_SYNTH),TAPS=$(BAND_TAPS))
	cat $(ECO_SYNTH)/cells.rpt

.PHONY: eco-qrail-synth
eco-qrail-synth: $(ECO_SYNTH)/netlist.v

# ---------------------------------------------------------------------------
# Metal-only stages on the 2.0 band
# ---------------------------------------------------------------------------

# The terms of the new logic are found among the 2.0 netlist's nets, the
# new logic is wired from the 2.0 spares and routed with every other net
# held, and the routed nets are spliced into the 2.0 DEF. No cell is added,
# removed, moved or resized, and the power recovery does not run again.
ECO_BAND    := $(ECO_DIR)/ddc_band
ECO_STAGES  := $(ECO_BAND)/stages
ECO_REPORTS := $(ECO_BAND)/reports
ECO_STAMPS  := $(ECO_BAND)/stamps
ECO_START   := $(BAND_FINAL)

# Spare groups: beside the loop's last gates (flag), and the two nearest
# the register file's decode (status register and read-back)
ECO_LOOP_GROUP   := 1_0
ECO_STATUS_GROUP := 0_1
ECO_READ_GROUP   := 0_0

# The changed nets stay on M2 to M4, so that V4 and every layer from M5 up
# keep their 2.0 shapes. The global router does not see the held wires:
# the adjustments stand for the share of M2 and M3 that they take.
ECO_LAYERS         := M2-M4
ECO_ADJUSTMENTS    := M2 0.95 M3 0.7 M4 0.2
ECO_RELEASE        := -
ECO_RELEASE_RADIUS := 0
ECO_CHAIN_REACH    := 5

# The router's result depends on its thread count, so it is pinned.
ECO_THREADS := 8

ECO_SETTINGS = $(ECO_LOOP_GROUP) $(ECO_STATUS_GROUP) $(ECO_READ_GROUP) $(ECO_LAYERS) $(ECO_ADJUSTMENTS) \
    $(ECO_RELEASE) $(ECO_RELEASE_RADIUS) $(ECO_CHAIN_REACH) $(ECO_THREADS) $(LIBS_SS) $(LIBS_FF) $(KIT_RCX)

eco_env = STAGE_DIR=$(ECO_STAGES) REPORT_DIR=$(ECO_REPORTS) ECO_REPORT_DIR=$(ECO_REPORTS) \
    FLOW_SDC=$(ECO_BAND_SDC) ECO_START_DEF=$(ECO_START).def ECO_TERMS=$(ECO_BAND)/terms.txt \
    ECO_SCAN_ORDER=$(REPORT_DIR)/scan_order.txt ECO_SCAN_REPORT=$(REPORT_DIR)/scan_chains.rpt ECO_LOOP_GROUP=$(ECO_LOOP_GROUP) \
    ECO_STATUS_GROUP=$(ECO_STATUS_GROUP) ECO_READ_GROUP=$(ECO_READ_GROUP) ECO_LAYERS=$(ECO_LAYERS) \
    ECO_ADJUSTMENTS='$(ECO_ADJUSTMENTS)' ECO_RELEASE='$(ECO_RELEASE)' ECO_RELEASE_RADIUS=$(ECO_RELEASE_RADIUS) \
    ECO_CHAIN_REACH=$(ECO_CHAIN_REACH) ECO_FINAL_DEF=$(ECO_STAGES)/eco_spliced.def THREADS=$(ECO_THREADS)

# The start must be B23's layout: its DEF carries the sum of the release
# 2.0 record.
RELEASE_2_0_BAND_DEF := 635e9db18fe0362b000006d9f071bfb26b8458d2bd379773c19105bedb64efa7

# Terms of the 2.0 netlist
$(ECO_STAMPS)/terms.hash: FORCE $(ECO_START).odb
	@sum=$$(sha256sum < $(ECO_START).def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_2_0_BAND_DEF)" ]; then \
	    echo "eco: $(ECO_START).def is not B23's DEF (sha256 $$sum)"; exit 1; fi
	$(call stamp,$@,scripts/eco_nets.py $(ECO_START).v,$(LIBS_SS))

$(ECO_BAND)/terms.txt: $(ECO_STAMPS)/terms.hash
	@mkdir -p $(ECO_BAND)
	python3 scripts/eco_nets.py --netlist $(ECO_START).v --libs $(LIBS_SS) --output $@

# Wiring and route of the new logic
$(ECO_STAMPS)/route.hash: FORCE $(ECO_BAND)/terms.txt
	$(call stamp,$@,flow/ddc_band/eco_qrail.tcl flow/common/setup.tcl flow/common/checks.tcl $(ECO_BAND)/terms.txt \
	    $(ECO_START).def $(REPORT_DIR)/scan_order.txt $(REPORT_DIR)/scan_chains.rpt,$(ECO_SETTINGS))

$(ECO_REPORTS)/eco_routed.def: THREADS := $(ECO_THREADS)
$(ECO_REPORTS)/eco_routed.def: $(ECO_STAMPS)/route.hash
	@mkdir -p $(ECO_STAGES) $(ECO_REPORTS)
	@echo "stage: ECO $(ECO_NAME) route"
	@$(eco_env) $(call run_pnr,flow/ddc_band/eco_qrail.tcl,$(ECO_BAND)/eco_route.log)
	@grep -h "^eco:\|^route:" $(ECO_BAND)/eco_route.log

# The routed nets into the 2.0 DEF, with the record of the changed masks
$(ECO_STAGES)/eco_spliced.def: $(ECO_REPORTS)/eco_routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --start $(ECO_START).def --routed $(ECO_REPORTS)/eco_routed.def \
	    --nets $(ECO_REPORTS)/touched_nets.txt --released $(ECO_REPORTS)/released_nets.txt \
	    --output $@ --record $(ECO_REPORTS)/masks.rpt --drawn $(ECO_REPORTS)/added_wires.txt

# Final database, netlist and timing on extracted wires
$(ECO_STAMPS)/final.hash: FORCE $(ECO_STAGES)/eco_spliced.def $(ECO_SRC)/applied.txt
	$(call stamp,$@,flow/ddc_band/eco_final.tcl $(FLOW_COMMON) flow/common/corners.tcl $(ECO_BAND_SDC) \
	    $(ECO_STAGES)/eco_spliced.def,$(ECO_SETTINGS))

$(ECO_STAGES)/eco_final.odb: THREADS := $(ECO_THREADS)
$(ECO_STAGES)/eco_final.odb: $(ECO_STAMPS)/final.hash
	@echo "stage: ECO $(ECO_NAME) final"
	@$(eco_env) $(call run_pnr,flow/ddc_band/eco_final.tcl,$(ECO_BAND)/eco_final.log)
	@grep -h "^eco:\|^slack:" $(ECO_BAND)/eco_final.log

.PHONY: eco-qrail-band
eco-qrail-band: $(ECO_STAGES)/eco_final.odb

# ---------------------------------------------------------------------------
# ECO band GDS and views
# ---------------------------------------------------------------------------

ECO_BAND_GDS := $(ECO_BAND)/final.gds
ECO_VIEWS    := $(ECO_BAND)/views

$(ECO_BAND_GDS): $(ECO_STAGES)/eco_final.odb
	@echo "gds: ddc_band, ECO $(ECO_NAME)"
	$(call stream_band,$(ECO_STAGES)/eco_final.def,$(ECO_BAND)/stream,$@)

# The LEF abstract, then one session for each corner's Liberty and SPEF,
# as for the 2.0 views
$(ECO_STAMPS)/views.hash: FORCE $(ECO_STAGES)/eco_final.odb $(ECO_SRC)/applied.txt
	$(call stamp,$@,$(VIEW_SCRIPTS) $(FLOW_COMMON) $(ECO_BAND_SDC) $(ECO_STAMPS)/final.hash,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(KIT_RCX))

$(ECO_VIEWS)/views.txt: $(ECO_STAMPS)/views.hash $(ECO_BAND_GDS)
	@mkdir -p $(ECO_VIEWS)
	@echo "views: ddc_band, ECO $(ECO_NAME)"
	@STAGE_DIR=$(ECO_STAGES) VIEW_DIR=$(ECO_VIEWS) FLOW_SDC=$(ECO_BAND_SDC) VIEW_STAGE=eco_final \
	    $(call run_pnr,flow/ddc_band/abstract.tcl,$(ECO_BAND)/views_abstract.log)
	@$(foreach corner,$(VIEW_CORNERS),STAGE_DIR=$(ECO_STAGES) VIEW_DIR=$(ECO_VIEWS) FLOW_SDC=$(ECO_BAND_SDC) \
	    VIEW_STAGE=eco_final VIEW_PARASITICS=extracted VIEW_CORNER=$(corner) VIEW_LIBS='$(LIBS_$(corner))' \
	    $(call run_pnr,flow/ddc_band/timing_view.tcl,$(ECO_BAND)/views_$(corner).log) &&) true
	@cp $(ECO_BAND_GDS) $(ECO_VIEWS)/ddc_band.gds
	@ls $(addprefix $(ECO_VIEWS)/ddc_band,.lef .v .def .gds $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef)) | tee $@.new
	@mv $@.new $@

.PHONY: eco-qrail-views
eco-qrail-views: $(ECO_VIEWS)/views.txt

# Changed area of the ECO band, the used spares outlined
doc/images/ddc_band_qrail_eco.png: $(ECO_BAND_GDS) flow/ddc_band/eco_picture.py flow/ddc_band/eco_cells.tcl $(ECO_STAGES)/eco_final.odb
	@mkdir -p doc/images
	@awk 'NR > 2 { print $$1 }' $(ECO_REPORTS)/spares_used.rpt | sort -u > $(ECO_BAND)/used_names.txt
	@MARKED_DB=$(ECO_STAGES)/eco_final.odb MARKED_OUT=$(ECO_BAND)/used_cells.txt MARKED_NAMES=$(ECO_BAND)/used_names.txt \
	    $(PNR_CMD) flow/ddc_band/eco_cells.tcl > $(ECO_BAND)/used_cells.log 2>&1 \
	    || { tail -5 $(ECO_BAND)/used_cells.log; exit 1; }
	@PICTURE_GDS=$(ECO_BAND_GDS) PICTURE_CELLS=$(ECO_BAND)/used_cells.txt PICTURE_WIRES=$(ECO_REPORTS)/added_wires.txt \
	    PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	    PICTURE_WINDOW='$(ECO_PICTURE_WINDOW)' klayout -zz -r flow/ddc_band/eco_picture.py
	@ls -l $@

# The lower left quarter, which holds the three groups that the ECO uses
ECO_PICTURE_WINDOW := 0 0 44 22

.PHONY: eco-qrail-picture
eco-qrail-picture: doc/images/ddc_band_qrail_eco.png

# ---------------------------------------------------------------------------
# Top on the ECO band
# ---------------------------------------------------------------------------

# The ECO changes no top: its final files are those of the 2.0
# configuration's top, run T27, and its DEF must carry T27's sum. Its GDS
# is streamed again with the ECO band's GDS, and flat timing and the clock
# report judge it on the new views.
ECO_TOP     := $(ECO_DIR)/ddc_top
ECO_TOP_GDS := $(ECO_TOP)/final.gds
TOP_DEF_T27 := 05c09875b19ed20359473f5c3a2b11b74ec1341c5ba7c6f91a7627ff82d849f0

# $(call def_sum_check,NAME,DEF)
def_sum_check = sum=$$(sha256sum < $(2) | cut -d' ' -f1); \
    if [ "$$sum" != "$(TOP_DEF_T27)" ]; then echo "$(1): $(2) is not T27's DEF (sha256 $$sum)"; exit 1; fi; \
    echo "$(1): $(2) is T27's DEF"

$(ECO_TOP)/7_power.def: $(TOP_FINAL).odb
	@mkdir -p $(ECO_TOP)
	@for suffix in odb def v spef; do cp $(TOP_FINAL).$$suffix $(ECO_TOP)/7_power.$$suffix.new; done
	@$(call def_sum_check,top,$(ECO_TOP)/7_power.def.new)
	@for suffix in odb def v spef; do mv $(ECO_TOP)/7_power.$$suffix.new $(ECO_TOP)/7_power.$$suffix; done

# The stamp of the band views that the top is judged on, which the
# hand-off compares with the views it hands off
ECO_BAND_FILES := $(addprefix $(ECO_VIEWS)/ddc_band,.lef .v _SS.lib _TT.lib _FF.lib)

$(ECO_TOP_GDS): $(ECO_TOP)/7_power.def $(ECO_VIEWS)/views.txt
	@echo "gds: ddc_top, ECO $(ECO_NAME)"
	$(call stream_top,$(ECO_TOP)/7_power.def,$(ECO_TOP)/stream,$(ECO_VIEWS)/ddc_band.lef,$(ECO_VIEWS)/ddc_band.gds,$@)
	@{ sha256sum $(sort $(ECO_BAND_FILES)); echo ''; } | sha256sum > $(ECO_TOP)/band_views.hash

# A DEF with one cell moved must be refused.
.PHONY: eco-qrail-top eco-qrail-top-case
eco-qrail-top: $(ECO_TOP_GDS)

eco-qrail-top-case: $(ECO_TOP)/7_power.def
	@mkdir -p $(ECO_TOP)/cases
	@python3 tests/cases/def_move_cell.py $(ECO_TOP)/7_power.def $(ECO_TOP)/cases/moved.def > /dev/null
	@if ( $(call def_sum_check,top case,$(ECO_TOP)/cases/moved.def) ) > $(ECO_TOP)/cases/moved.log 2>&1; then \
	    echo "FAIL eco_top_moved: a DEF with a moved cell was taken as T27's"; exit 1; fi
	@echo "ok   eco_top_moved: $$(cat $(ECO_TOP)/cases/moved.log)"

# ---------------------------------------------------------------------------
# Own checks on the ECO layouts
# ---------------------------------------------------------------------------

# The 2.0 checks run again with the patched sources, the ECO band's
# netlist, views and chain report, and the top's T27 netlist.
ECO_SIM_RTL      := $(addprefix $(ECO_SRC)/,$(SIM_RTL))
ECO_BENCH_FILES  := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_BAND_NETLIST := $(ECO_STAGES)/eco_final.v
ECO_SCAN_REPORT  := $(ECO_REPORTS)/scan_chains.rpt

.PHONY: eco-qrail-sim-rtl eco-qrail-sim-bench eco-qrail-scan eco-qrail-scan-case eco-qrail-flat-timing eco-qrail-clock-report \
    eco-qrail-vt-share eco-qrail-checks

eco-qrail-sim-rtl: $(ECO_SRC)/applied.txt $(SIM_SRAM_STORE)
	$(call gated_registers,eco_reset_x,$(ECO_SIM_RTL))
	$(call sim_pass,eco_reset_x,reset_x_tb,$(ECO_SIM_RTL) $(call RESET_X_BENCH,eco_reset_x),$(SIM_RTL_LIBS),RESET-X)
	$(call sim_pass,eco_divider_phase,divider_phase_tb,$(ECO_SIM_RTL) tests/sim/gate_probe.sv tests/sim/divider_phase_tb.sv, \
	    $(SIM_RTL_LIBS),DIVIDER)
	$(call sim_pass,eco_reset_phase,ddc_tb,$(ECO_SIM_RTL) $(ECO_BENCH_FILES),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),BENCH,, \
	    +test=reset_phase)

# The 2.0 RTL under the ECO's testbench and model must fail the qrail run.
# The testbench ends a failed run with its own count of errors.
ECO_BENCH_CASE_LOG := $(SIM_DIR)/eco_qrail_bench_old_rtl.log

.PHONY: eco-qrail-bench-case
eco-qrail-bench-case: $(ECO_SRC)/applied.txt $(SIM_SRAM_STORE)
	@mkdir -p $(SIM_DIR)
	@$(call simulate,ddc_tb,$(SIM_RTL) $(ECO_BENCH_FILES) +test=qrail,$(SIM_RTL_CELLS) $(SIM_SRAM_STORE), \
	    $(ECO_BENCH_CASE_LOG)) || true
	@if grep -q "^BENCH PASS" $(ECO_BENCH_CASE_LOG) || ! grep -q "^BENCH FAIL: [0-9]* errors" $(ECO_BENCH_CASE_LOG); then \
	    tail -5 $(ECO_BENCH_CASE_LOG); echo "FAIL eco_qrail_bench_old_rtl: the 2.0 RTL was not refused"; exit 1; fi
	@echo "ok   eco_qrail_bench_old_rtl: $$(grep -m1 '^BENCH FAIL' $(ECO_BENCH_CASE_LOG))"

# The patched RTL with rail_step stuck at 1 in band L2 alone must fail the
# qrail run: QRAIL then sets at every clk_fs edge of a clamped window's
# clk_req period, so a clearing write one edge after the step loses. The
# mutation run of ddc_top-qrail drew this mutant in one instance, and the
# bench placed that write on bands L1 and E6 only.
ECO_MUTANT_DIR := $(SIM_DIR)/eco_rail_step
ECO_MUTANT_LOG := $(SIM_DIR)/eco_qrail_bench_rail_step.log
ECO_MUTANT_RTL := $(filter-out $(ECO_SRC)/rtl/top/ddc_top.sv,$(ECO_SIM_RTL)) \
    $(ECO_MUTANT_DIR)/ddc_top.sv $(ECO_MUTANT_DIR)/ddc_band_rail_step.sv

.PHONY: eco-qrail-bench-mutant
eco-qrail-bench-mutant: $(ECO_SRC)/applied.txt $(SIM_SRAM_STORE)
	@rm -rf $(ECO_MUTANT_DIR) && mkdir -p $(ECO_MUTANT_DIR)
	@sed -e 's/^module ddc_band #(/module ddc_band_rail_step #(/' \
	    -e 's/^  assign rail_step = req_enable && count\[2\];/  assign rail_step = 1'"'"'b1;/' \
	    $(ECO_SRC)/rtl/band/ddc_band.sv > $(ECO_MUTANT_DIR)/ddc_band_rail_step.sv
	@sed -e 's/^  ddc_band u_band_l2 (/  ddc_band_rail_step u_band_l2 (/' \
	    $(ECO_SRC)/rtl/top/ddc_top.sv > $(ECO_MUTANT_DIR)/ddc_top.sv
	@grep -q "^module ddc_band_rail_step" $(ECO_MUTANT_DIR)/ddc_band_rail_step.sv \
	    && grep -q "^  assign rail_step = 1'b1;" $(ECO_MUTANT_DIR)/ddc_band_rail_step.sv \
	    && grep -q "^  ddc_band_rail_step u_band_l2 (" $(ECO_MUTANT_DIR)/ddc_top.sv \
	    || { echo "FAIL eco_qrail_bench_rail_step: the mutant was not made"; exit 1; }
	@$(call simulate,ddc_tb,$(ECO_MUTANT_RTL) $(ECO_BENCH_FILES) +test=qrail,$(SIM_RTL_CELLS) $(SIM_SRAM_STORE), \
	    $(ECO_MUTANT_LOG)) || true
	@if grep -q "^BENCH PASS" $(ECO_MUTANT_LOG) || ! grep -q "^BENCH FAIL: [0-9]* errors" $(ECO_MUTANT_LOG); then \
	    tail -5 $(ECO_MUTANT_LOG); echo "FAIL eco_qrail_bench_rail_step: the mutant was not refused"; exit 1; fi
	@echo "ok   eco_qrail_bench_rail_step: $$(grep -m1 '^BENCH FAIL' $(ECO_MUTANT_LOG))"

# The qrail run on the patched RTL in the four-state simulator
eco-qrail-sim-bench: $(ECO_SRC)/applied.txt $(SIM_SRAM_STORE)
	$(call sim_pass,eco_qinv_qrail,ddc_tb,$(ECO_SIM_RTL) $(ECO_BENCH_FILES),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),BENCH,, \
	    +test=qinv_qrail)

# Chain lengths and polarities from the ECO stage's report. The top's own
# chains 8 and 9 are those of T27.
eco-qrail-scan: SCAN_REPORT = $(ECO_SCAN_REPORT)
eco-qrail-scan: $(SCAN_CELLS) $(ECO_STAGES)/eco_final.odb $(ECO_TOP)/7_power.def $(TOP_BUILD)/3_place.odb
	$(call scan_inputs,$(ECO_BAND_NETLIST) $(ECO_SCAN_REPORT) $(ECO_TOP)/7_power.v $(SCAN_TOP_LOG))
	$(call sim_pass,eco_scan_band,scan_shift_tb,$(ECO_BAND_NETLIST) tests/sim/scan_shift_tb.sv,$(SCAN_CELLS),SCAN,gate, \
	    $(call band_chain_args,0))
	$(call sim_pass,eco_scan_top,scan_shift_top_tb,$(ECO_BAND_NETLIST) $(ECO_TOP)/7_power.v tests/sim/scan_shift_tb.sv, \
	    $(SCAN_CELLS) $(SIM_SRAM),SCAN,gate,$(foreach band,0 2 4 6,$(call band_chain_args,$(band))) $(top_chain_args))

# The 2.0 chain report does not describe the ECO netlist: its chain 0 is
# two flip-flops short, so the shift must fail.
eco-qrail-scan-case: $(SCAN_CELLS) $(ECO_STAGES)/eco_final.odb $(STAGE_DIR)/6_place.odb
	$(call scan_inputs,$(ECO_BAND_NETLIST) $(SCAN_REPORT))
	$(call sim_refused,eco_scan_old_report,scan_shift_tb,$(ECO_BAND_NETLIST) tests/sim/scan_shift_tb.sv, \
	    $(SCAN_CELLS),SCAN,gate,$(call band_chain_args,0))

# Flat timing and the clock report read the ECO band's netlist and SPEF
# and the top's T27 files. The make of each check is given the ECO's files
# in place of the 2.0 ones and names no prerequisite: this make has built
# them, and a stamp read with the replaced names would run 2.0 stages again.
ECO_FLAT_VARIABLES = FLAT_DIR=$(ECO_TOP)/flat BAND_NETLIST=$(ECO_VIEWS)/ddc_band.v VIEW_DIR=$(ECO_VIEWS) \
    FLAT_TOP_FINAL=$(ECO_TOP)/7_power BAND_SDC_FUNC=$(ECO_BAND_SDC) FLAT_READS=

eco-qrail-flat-timing: $(ECO_TOP_GDS)
	@$(MAKE) -s --no-print-directory flat-timing $(ECO_FLAT_VARIABLES)

eco-qrail-clock-report: $(ECO_TOP_GDS)
	@$(MAKE) -s --no-print-directory clock-report $(ECO_FLAT_VARIABLES)

eco-qrail-vt-share: $(ECO_TOP_GDS)
	@$(MAKE) -s --no-print-directory vt-share VT_NETLISTS="$(ECO_BAND_NETLIST) $(ECO_TOP)/7_power.v" VT_READS=

eco-qrail-checks: eco-qrail-sim-rtl eco-qrail-sim-bench eco-qrail-bench-case eco-qrail-bench-mutant eco-qrail-scan eco-qrail-scan-case \
    eco-qrail-flat-timing eco-qrail-clock-report eco-qrail-vt-share

# ---------------------------------------------------------------------------
# Sign-off of both ECO levels
# ---------------------------------------------------------------------------

# The band's ECO run comes first: the top's ECO configuration takes the
# band's power and figures from its report.
.PHONY: signoff-band-qrail signoff-top-qrail
signoff-band-qrail: $(ECO_BAND_GDS) $(ECO_VIEWS)/views.txt $(ECO_SYNTH)/netlist.v
	$(SIGNOFF_CMD) run signoff/ddc_band_qrail.toml --out $(BUILD)/signoff/ddc_band-qrail -j $(SIGNOFF_JOBS) --record

signoff-top-qrail: $(ECO_TOP_GDS) | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-band-qrail)
	@test -s $(BUILD)/signoff/ddc_band-qrail/report.json \
	    || { echo "signoff-top-qrail: no ECO band sign-off report, run make signoff-band-qrail first"; exit 1; }
	$(SIGNOFF_CMD) run signoff/ddc_top_qrail.toml --out $(BUILD)/signoff/ddc_top-qrail -j $(SIGNOFF_JOBS) --record

# ---------------------------------------------------------------------------
# Spare and floorplan checks of the ECO band
# ---------------------------------------------------------------------------

# The spares that the ECO wired are held to their listed connections, and
# every other spare to the 2.0 rules. The placement record of the spares
# and the floorplan record stay those of the 2.0 band. Include this after
# the ECO rules, which define ECO_STAGES, ECO_REPORTS and ECO_BAND_SDC.
ECO_SPARES_USED = $(ECO_REPORTS)/spares_used.rpt
ECO_CHECKS      = $(ECO_REPORTS)/checks
eco_check_env   = SPARE_USED=$(ECO_SPARES_USED) FLOW_SDC=$(ECO_BAND_SDC)

.PHONY: eco-qrail-spares-check eco-qrail-spares-cases eco-qrail-floorplan-check eco-qrail-floorplan-cases

eco-qrail-spares-check: $(ECO_STAGES)/eco_final.odb
	@mkdir -p $(ECO_CHECKS)
	@$(call check_spares,$(ECO_STAGES)/eco_final.odb,$(ECO_CHECKS)/check_spares.log,$(SPARE_REPORT),$(eco_check_env))
	@$(call check_spares,$(ECO_STAGES)/eco_final.def,$(ECO_CHECKS)/check_spares_def.log,$(SPARE_REPORT),$(eco_check_env))

# Each kept bad input must make the check fail with a FAIL line, and so
# must a missing list.
eco-qrail-spares-cases: $(ECO_STAGES)/eco_final.odb
	@mkdir -p $(ECO_CHECKS)/cases/spares
	@for case in tests/cases/spares_eco/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    log=$(ECO_CHECKS)/cases/spares/$$name.log; \
	    if env $(eco_check_env) SPARE_REFERENCE=$(SPARE_REPORT) CHECK_DB=$(ECO_STAGES)/eco_final.odb CHECK_CASE=$$case \
	            $(PNR_CMD) scripts/check_spares.tcl > $$log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^check_spares: FAIL [0-9]* misses" $$log \
	        || { tail -5 $$log; echo "FAIL $$name: the check stopped without a verdict"; exit 1; }; \
	    echo "ok   $$name: $$(grep -m1 '^check_spares: FAIL' $$log)"; \
	done
	@if env $(eco_check_env) SPARE_USED=$(ECO_CHECKS)/missing.rpt CHECK_DB=$(ECO_STAGES)/eco_final.odb \
	        $(PNR_CMD) scripts/check_spares.tcl > $(ECO_CHECKS)/cases/spares/missing.log 2>&1; then \
	    echo "FAIL missing: the check passed without a used-spare list"; exit 1; fi
	@grep -q "^check_spares: FAIL 1 misses" $(ECO_CHECKS)/cases/spares/missing.log \
	    || { tail -5 $(ECO_CHECKS)/cases/spares/missing.log; echo "FAIL missing: the check stopped without a verdict"; exit 1; }
	@echo "ok   missing: $$(grep -m1 '^check_spares: FAIL' $(ECO_CHECKS)/cases/spares/missing.log)"

eco-qrail-floorplan-check: $(ECO_STAGES)/eco_final.odb
	@mkdir -p $(ECO_CHECKS)
	@env $(eco_check_env) CHECK_DB=$(ECO_STAGES)/eco_final.odb \
	    $(call run_pnr,scripts/check_floorplan.tcl,$(ECO_CHECKS)/check_floorplan.log)
	grep "^check_floorplan" $(ECO_CHECKS)/check_floorplan.log

eco-qrail-floorplan-cases: $(ECO_STAGES)/eco_final.odb
	@mkdir -p $(ECO_CHECKS)/cases/floorplan
	@for case in tests/cases/ddc_band_eco/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    log=$(ECO_CHECKS)/cases/floorplan/$$name.log; \
	    if env $(eco_check_env) CHECK_DB=$(ECO_STAGES)/eco_final.odb CHECK_CASE=$$case \
	            $(PNR_CMD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^check_floorplan: [0-9]* failures" $$log \
	        || { tail -5 $$log; echo "FAIL $$name: the check stopped without a verdict"; exit 1; }; \
	    echo "ok   $$name: $$(grep -m1 '^check_floorplan: FAIL' $$log)"; \
	done
	@if env $(eco_check_env) SPARE_USED=$(ECO_CHECKS)/missing.rpt CHECK_DB=$(ECO_STAGES)/eco_final.odb \
	        $(PNR_CMD) scripts/check_floorplan.tcl > $(ECO_CHECKS)/cases/floorplan/missing.log 2>&1; then \
	    echo "FAIL missing: the check passed without a used-spare list"; exit 1; fi
	@grep -q "^check_floorplan: [0-9]* failures" $(ECO_CHECKS)/cases/floorplan/missing.log \
	    || { tail -5 $(ECO_CHECKS)/cases/floorplan/missing.log; echo "FAIL missing: the check stopped without a verdict"; exit 1; }
	@echo "ok   missing: $$(grep -m1 '^check_floorplan: FAIL' $(ECO_CHECKS)/cases/floorplan/missing.log)"

# ---------------------------------------------------------------------------
# Hand-off of the ECO views
# ---------------------------------------------------------------------------

# The 2.0 hand-off rules run again on the ECO's layouts and views, into a
# folder beside the 2.0 views, with a manifest that names the ECO runs.
HANDOFF_RUNS_2.1 ?= ddc_band=B24 ddc_top=T28
ECO_HANDOFF      := $(BUILD)/handoff-2.1

ECO_HANDOFF_VARIABLES = HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_HANDOFF).work HANDOFF_SETS=2.1 \
    HANDOFF_BAND_FINAL=$(ECO_STAGES)/eco_final HANDOFF_BAND_SDC_DIR=$(ECO_SRC)/constraints/ddc_band \
    HANDOFF_BAND_GDS=$(ECO_BAND_GDS) HANDOFF_BAND_VIEWS=$(ECO_VIEWS)/views.txt VIEW_DIR=$(ECO_VIEWS) \
    BAND_LEF=$(ECO_VIEWS)/ddc_band.lef BAND_NETLIST=$(ECO_VIEWS)/ddc_band.v BAND_GDS_VIEW=$(ECO_VIEWS)/ddc_band.gds \
    BAND_LIB_SS=$(ECO_VIEWS)/ddc_band_SS.lib BAND_LIB_TT=$(ECO_VIEWS)/ddc_band_TT.lib \
    BAND_LIB_FF=$(ECO_VIEWS)/ddc_band_FF.lib BAND_SDC_FUNC=$(ECO_BAND_SDC) \
    HANDOFF_TOP_GDS=$(ECO_TOP_GDS) HANDOFF_TOP_FINAL=$(ECO_TOP)/7_power FLAT_TOP_FINAL=$(ECO_TOP)/7_power \
    HANDOFF_TOP_BAND_HASH=$(ECO_TOP)/band_views.hash HANDOFF_BAND_READS= HANDOFF_TOP_READS=

.PHONY: eco-qrail-handoff
eco-qrail-handoff: $(ECO_BAND_GDS) $(ECO_STAGES)/eco_final.odb $(ECO_VIEWS)/views.txt $(ECO_TOP_GDS)
	@$(MAKE) -s --no-print-directory $(ECO_HANDOFF)/MANIFEST.txt $(ECO_HANDOFF_VARIABLES)
	@cat $(ECO_HANDOFF)/MANIFEST.txt

# make handoff of the 2.x part builds both sets; the run for the 2.1 set
# itself does not start another.
ifeq ($(PART)$(filter 2.1,$(HANDOFF_SETS)),ddc)
handoff: eco-qrail-handoff
endif

# The layouts rebuilt byte for byte: the 2.0 band (B23) and the 2.1 band
# (B24) against the DEF sums of their release records, and the top with
# the register port mends and the three-level clk_q tree (T27) against
# the sum of its first build
RELEASE_2_1_BAND_DEF := 20f04f1cf25213402606cdf85960cd360fda5cae4fd0e2218d0e7cbb6ec7a4da

# $(call release_sum,NAME,DEF,SUM)
release_sum = sum=$$(sha256sum < $(2) | cut -d' ' -f1); \
    if [ "$$sum" != "$(3)" ]; then echo "FAIL release sums: $(1) $(2) has sha256 $$sum"; exit 1; fi; \
    echo "ok   release sums: $(1) $(2)"

.PHONY: release-sums
release-sums: $(BAND_FINAL).odb $(TOP_FINAL).odb $(ECO_STAGES)/eco_final.odb
	@$(call release_sum,2.0 band B23,$(BAND_FINAL).def,$(RELEASE_2_0_BAND_DEF))
	@$(call release_sum,2.x top T27,$(TOP_FINAL).def,$(TOP_DEF_T27))
	@$(call release_sum,2.1 band B24,$(ECO_STAGES)/eco_final.def,$(RELEASE_2_1_BAND_DEF))

# Targets of make signoff after the 2.0 ones, band before top
ECO_SIGNOFF_TARGETS := release-sums eco-qrail-picture eco-qrail-top-case eco-qrail-spares-check eco-qrail-spares-cases \
    eco-qrail-floorplan-check eco-qrail-floorplan-cases signoff-band-qrail signoff-top-qrail eco-qrail-checks

# The spare list of the integration notes marks the spares that the ECO
# wired.
SPARE_USED_ARGS = --used ddc_band 2.1 $(ECO_REPORTS)/spares_used.rpt
spare-list: $(ECO_REPORTS)/eco_routed.def

# ---------------------------------------------------------------------------
# Hand mutants of the QRAIL logic
# ---------------------------------------------------------------------------

# Each runs as +test=qinv_qrail on the patched RTL. The upper clamp that
# exact_upper changes cannot be reached from the ports, so it survives.
ECO_HAND_MUTANTS := qrail_set_no_step:caught qrail_clamp_every_output:caught qrail_clear_bit0:caught \
    qrail_read_zero:caught qrail_clamp_exact:caught qrail_clear_wins:caught qrail_clamp_no_sign:caught \
    qrail_bit2_read:caught qrail_qinv_never:caught qrail_clamp_exact_upper:survived

ECO_HAND_MUTANT_RESULTS := $(foreach entry,$(ECO_HAND_MUTANTS),$(HAND_MUTANT_DIR)/$(firstword $(subst :, ,$(entry))).result)

$(HAND_MUTANT_DIR)/qrail_%.result: FORCE $(ECO_SRC)/applied.txt $(SIM_SRAM_STORE)
	$(call hand_mutant,qrail_$*,$(ECO_SRC),$(ECO_BENCH_FILES),+test=qinv_qrail)

.PHONY: eco-qrail-hand-mutants
eco-qrail-hand-mutants: $(ECO_HAND_MUTANT_RESULTS)
	$(call hand_mutant_table,$(ECO_HAND_MUTANTS))

# ===========================================================================
# handoff.mk : integration views, constraints and manifest of both levels
# ===========================================================================

ifeq ($(PART),ddc16)
HANDOFF         := $(BUILD)/handoff-ddc16
else
HANDOFF         := $(BUILD)/handoff
endif
HANDOFF_WORK    := $(HANDOFF).work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# Sets of views handed off, each with the runs of its layouts by folder
# under $(HANDOFF). A later set takes folders of its own.
ifeq ($(PART),ddc16)
HANDOFF_SETS     ?= 3.0
else
HANDOFF_SETS     ?= 2.0
endif
HANDOFF_RUNS_1.0 ?= ddc_band=B14 ddc_top=T10
HANDOFF_RUNS_2.0 ?= ddc_band=B23 ddc_top=T27
HANDOFF_RUNS_3.0 ?= ddc16_band=B25 ddc16_top=T30
HANDOFF_RUNS      = $(foreach set,$(HANDOFF_SETS),$(HANDOFF_RUNS_$(set)))

# Final band stage and band constraints of the set
HANDOFF_BAND_FINAL   ?= $(BAND_FINAL)
HANDOFF_BAND_SDC_DIR ?= $(BAND_SOURCE)constraints/ddc_band
HANDOFF_TOP_FINAL    ?= $(TOP_FINAL)
HANDOFF_BAND_GDS     ?= $(BAND_GDS)
HANDOFF_TOP_GDS      ?= $(TOP_GDS)
HANDOFF_BAND_VIEWS   ?= $(ROUTED_VIEWS)

# ---------------------------------------------------------------------------
# Layouts handed off
# ---------------------------------------------------------------------------

# The hand-off names the final layouts, GDS and views that it reads, so
# that make builds them first, also under -j. A missing source stops it.
HANDOFF_BAND_SOURCES := $(HANDOFF_BAND_GDS) $(HANDOFF_BAND_FINAL).odb $(HANDOFF_BAND_FINAL).spef $(HANDOFF_BAND_VIEWS) \
    $(BAND_LEF) $(BAND_NETLIST) $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(BAND_TOP)_%.lib) \
    $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(BAND_TOP)_%.spef)
HANDOFF_TOP_SOURCES := $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).v $(HANDOFF_TOP_FINAL).spef

# The top must stand on the band views handed off, which the stamp that
# its synthesis took of them shows.
HANDOFF_TOP_BAND_HASH ?= $(TOP_BUILD)/band_views.hash

# $(call handoff_present,FILES)
handoff_present = for file in $(1); do \
        [ -s $$file ] || { echo "handoff: $$file is missing, build it first"; exit 1; }; \
    done

# $(call handoff_band_match,HASH_FILE)
handoff_band_match = now=$$({ sha256sum $(sort $(BAND_FILES)); echo ''; } | sha256sum | cut -c1-64); \
    grep -q "^$$now " $(1) \
    || { echo "handoff: the top $(HANDOFF_TOP_FINAL) was not built on the band views in $(VIEW_DIR)"; exit 1; }

# A make given another set's files names none: its caller builds them.
HANDOFF_BAND_READS ?= $(HANDOFF_BAND_GDS) $(HANDOFF_BAND_FINAL).odb $(HANDOFF_BAND_VIEWS)
HANDOFF_TOP_READS  ?= $(HANDOFF_TOP_GDS)

$(HANDOFF_WORK)/band.hash: FORCE $(HANDOFF_BAND_READS)
	@$(call handoff_present,$(HANDOFF_BAND_SOURCES))
	@grep -q "$(BAND_TOP)_SS.spef" $(HANDOFF_BAND_VIEWS) \
	    || { echo "handoff: $(HANDOFF_BAND_VIEWS) lists no routed views"; exit 1; }
	$(call stamp,$@,$(HANDOFF_BAND_SOURCES) scripts/handoff_sdc.tcl scripts/spef_same.py \
	    $(HANDOFF_BAND_SDC_DIR)/func.sdc $(HANDOFF_BAND_SDC_DIR)/shift.sdc,$(HANDOFF_RUNS))

$(HANDOFF_WORK)/top.hash: FORCE $(HANDOFF_WORK)/band.hash $(HANDOFF_TOP_READS)
	@$(call handoff_present,$(HANDOFF_TOP_SOURCES))
	@$(call handoff_band_match,$(HANDOFF_TOP_BAND_HASH))
	$(call stamp,$@,$(HANDOFF_TOP_SOURCES) $(HANDOFF_WORK)/band.hash flow/ddc_top/views.tcl \
	    $(TOP_ROUTE_SCRIPTS) scripts/handoff_sdc.tcl scripts/clock_report.tcl scripts/flat_design.tcl \
	    $(BAND_SOURCE)constraints/ddc_top/func.sdc $(BAND_SOURCE)constraints/ddc_top/shift.sdc,$(HANDOFF_RUNS))

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, which sign-off takes for the slow,
# typical and fast corner alike, so a level hands off one SPEF for all
# three. Copies written by other sessions of the same layout must match it
# within rounding on every net, or the hand-off stops.
# $(call handoff_spef,TARGET,EXTRACTION,COPIES,PREREQUISITE)
define handoff_spef
$(1): $(4)
	@mkdir -p $$(dir $$@)
	$(if $(3),@python3 scripts/spef_same.py $(2) $(3))
	cp $(2) $$@
endef

# ---------------------------------------------------------------------------
# Band
# ---------------------------------------------------------------------------

# The band's own views are written by its flow, one corner a session and
# without the port driver, and are taken over unchanged.
HANDOFF_BAND := $(HANDOFF)/$(BAND_TOP)

handoff_band_copies := $(BAND_TOP).gds:$(HANDOFF_BAND_GDS) $(BAND_TOP).lef:$(BAND_LEF) $(BAND_TOP).v:$(BAND_NETLIST) \
    $(foreach corner,$(HANDOFF_CORNERS),$(BAND_TOP)_$(corner).lib:$(VIEW_DIR)/$(BAND_TOP)_$(corner).lib)

define handoff_copy
$(2)/$(firstword $(subst :, ,$(1))): $(3)
	@mkdir -p $$(dir $$@)
	cp $(lastword $(subst :, ,$(1))) $$@
endef
$(foreach pair,$(handoff_band_copies),$(eval $(call handoff_copy,$(pair),$(HANDOFF_BAND),$(HANDOFF_WORK)/band.hash)))

# The final stage's extraction. Each view session extracts the band again
# with its own corner's Liberty loaded, which moves a few values in the
# sixth digit, so those files are compared and not handed off.
HANDOFF_BAND_SPEF := $(HANDOFF_BAND_FINAL).spef
$(eval $(call handoff_spef,$(HANDOFF_BAND)/$(BAND_TOP).spef,$(HANDOFF_BAND_SPEF), \
    $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(BAND_TOP)_%.spef),$(HANDOFF_WORK)/band.hash))

# Constraints of each mode as the timer applies them to the final layout,
# with the port budgets' reference registers written out
$(HANDOFF_BAND)/$(BAND_TOP)_%.sdc: $(HANDOFF_WORK)/band.hash
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	@echo "handoff: $(BAND_TOP) $* constraints"
	@env THREADS=$(THREADS) HANDOFF_DB=$(HANDOFF_BAND_FINAL).odb HANDOFF_SDC=$(HANDOFF_BAND_SDC_DIR)/$*.sdc \
	    HANDOFF_OUT=$@ $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(LIBS_$(corner))' \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF_BAND_SPEF)) \
	    $(call run_pnr,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(BAND_TOP)_$*_sdc.log)

HANDOFF_BAND_FILES := $(foreach pair,$(handoff_band_copies),$(HANDOFF_BAND)/$(firstword $(subst :, ,$(pair)))) \
    $(HANDOFF_BAND)/$(BAND_TOP).spef $(HANDOFF_MODES:%=$(HANDOFF_BAND)/$(BAND_TOP)_%.sdc)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

HANDOFF_TOP := $(HANDOFF)/$(TOP_NAME)

handoff_top_copies := $(TOP_NAME).gds:$(HANDOFF_TOP_GDS) $(TOP_NAME).v:$(HANDOFF_TOP_FINAL).v

$(foreach pair,$(handoff_top_copies),$(eval $(call handoff_copy,$(pair),$(HANDOFF_TOP),$(HANDOFF_WORK)/top.hash)))

# The top is extracted once, in its final stage.
HANDOFF_TOP_SPEF := $(HANDOFF_TOP_FINAL).spef
$(eval $(call handoff_spef,$(HANDOFF_TOP)/$(TOP_NAME).spef,$(HANDOFF_TOP_SPEF),,$(HANDOFF_WORK)/top.hash))

handoff_top_env = $(top_env) STAGE_DIR=$(patsubst %/,%,$(dir $(HANDOFF_TOP_FINAL))) VIEW_STAGE=$(HANDOFF_TOP_FINAL) VIEW_DIR=$(HANDOFF_TOP) \
    VIEW_WORK=$(HANDOFF_WORK)

$(HANDOFF_TOP)/$(TOP_NAME).lef: $(HANDOFF_WORK)/top.hash
	@mkdir -p $(dir $@)
	@echo "handoff: $(TOP_NAME) abstract"
	@env $(handoff_top_env) $(call run_pnr,flow/ddc_top/views.tcl,$(HANDOFF_WORK)/$(TOP_NAME)_abstract.log)

# One corner a session, from the final database and its extracted wires
$(HANDOFF_TOP)/$(TOP_NAME)_%.lib: $(HANDOFF_WORK)/top.hash
	@mkdir -p $(dir $@)
	@echo "handoff: $(TOP_NAME) $* timing view"
	@env $(handoff_top_env) VIEW_CORNER=$* VIEW_LIBS='$(LIBS_$*)' VIEW_MACRO_LIBS='$(SRAM_LIB) $(BAND_LIB_$*)' \
	    VIEW_SPEF=$(HANDOFF_TOP_SPEF) \
	    $(call run_pnr,flow/ddc_top/views.tcl,$(HANDOFF_WORK)/$(TOP_NAME)_$*_view.log)
	@grep "^views:" $(HANDOFF_WORK)/$(TOP_NAME)_$*_view.log

$(HANDOFF_TOP)/$(TOP_NAME)_%.sdc: $(HANDOFF_WORK)/top.hash
	@mkdir -p $(dir $@)
	@echo "handoff: $(TOP_NAME) $* constraints"
	@env THREADS=$(TOP_THREADS) HANDOFF_DB=$(HANDOFF_TOP_FINAL).odb HANDOFF_SDC=$(BAND_SOURCE)constraints/ddc_top/$*.sdc \
	    HANDOFF_OUT=$@ $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(LIBS_$(corner)) $(SRAM_LIB) $(BAND_LIB_$(corner))' \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF_TOP_SPEF)) \
	    $(call run_pnr,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(TOP_NAME)_$*_sdc.log)

# Skew and insertion by domain and level. A report that misses its limits
# is still the one handed off, so only a run that ends for another cause,
# or writes no report, stops the hand-off.
$(HANDOFF_TOP)/clocks_%.rpt: $(HANDOFF_WORK)/top.hash
	@mkdir -p $(dir $@)
	@rm -f $@
	@echo "handoff: clock report $*"
	@env $(call flat_env,$*,func,$@) $(PNR_CMD) scripts/clock_report.tcl > $(HANDOFF_WORK)/clocks_$*.log 2>&1 \
	    || grep -q "clock_report: [0-9]* limits missed" $(HANDOFF_WORK)/clocks_$*.log \
	    || { tail -5 $(HANDOFF_WORK)/clocks_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "handoff: no clock report at $*"; exit 1; }
	@sed -n '/^misses/,$$p' $@

HANDOFF_TOP_FILES := $(foreach pair,$(handoff_top_copies),$(HANDOFF_TOP)/$(firstword $(subst :, ,$(pair)))) \
    $(HANDOFF_TOP)/$(TOP_NAME).spef $(HANDOFF_TOP)/$(TOP_NAME).lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/$(TOP_NAME)_%.lib) \
    $(HANDOFF_MODES:%=$(HANDOFF_TOP)/$(TOP_NAME)_%.sdc) $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/clocks_%.rpt)

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

HANDOFF_FILES := $(HANDOFF_BAND_FILES) $(HANDOFF_TOP_FILES)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ \
	    $(foreach set,$(HANDOFF_SETS),$(addprefix --run ,$(HANDOFF_RUNS_$(set)))) \
	    --empty-cell $(SRAM_NAME) $(HANDOFF_FILES)

# Under make signoff the layouts are built first.
.PHONY: handoff handoff-cases
handoff: $(if $(filter signoff,$(MAKECMDGOALS)),all) $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each kept bad input must stop its step with its own message.
handoff-cases:
	@mkdir -p $(HANDOFF_WORK)/cases/ddc_top
	@$(call expect_fail,handoff_driver,$(HANDOFF_WORK)/cases/driver.log,still sets a port driver, \
	    env $(handoff_top_env) VIEW_DIR=$(HANDOFF_WORK)/cases VIEW_CORNER=SS VIEW_LIBS='$(LIBS_SS)' \
	    VIEW_MACRO_LIBS='$(SRAM_LIB) $(BAND_LIB_SS)' VIEW_SPEF=$(HANDOFF_TOP_SPEF) \
	    FLOW_SDC=tests/cases/handoff_driver.sdc $(PNR_CMD) flow/ddc_top/views.tcl)
	@$(call expect_fail,handoff_band_views,$(HANDOFF_WORK)/cases/band_views.log,was not built on the band views, \
	    $(MAKE) -s --no-print-directory $(HANDOFF_WORK)/top.hash HANDOFF_TOP_BAND_HASH=tests/cases/handoff_band_views.hash)
	@python3 tests/cases/handoff_spef_net.py $(VIEW_DIR)/ddc_band_SS.spef $(HANDOFF_WORK)/cases/ddc_band_SS.spef
	@$(call expect_fail,handoff_spef_net,$(HANDOFF_WORK)/cases/spef_net.log,is not the extraction of, \
	    python3 scripts/spef_same.py $(HANDOFF_BAND_SPEF) $(HANDOFF_WORK)/cases/ddc_band_SS.spef)
	@rm $(HANDOFF_WORK)/cases/ddc_band_SS.spef
	@cp tests/cases/handoff_no_cell.lib $(HANDOFF_WORK)/cases/ddc_top/ddc_top_SS.lib
	@$(call expect_fail,handoff_no_cell,$(HANDOFF_WORK)/cases/no_cell.log,has no cell ddc_top, \
	    python3 scripts/handoff_manifest.py --root $(HANDOFF_WORK)/cases --out $(HANDOFF_WORK)/cases/MANIFEST.txt \
	    --run ddc_top=case $(HANDOFF_WORK)/cases/ddc_top/ddc_top_SS.lib)

# ===========================================================================
# ddc16.mk : sources of the 16-tap derivative
# ===========================================================================

# The release 2.1 copy of the sources (the eco/qrail patches) with the
# derivative's own patch set applied after them: the ddc16_band, ddc16_top
# and 64-bit memory wrapper modules, the row width of the shared units and
# the design descriptions. The committed sources stay those of 2.0.
DDC16_DIR     := $(BUILD)/ddc16
DDC16_SRC     := $(DDC16_DIR)/src
DDC16_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/ddc16/*.patch))

$(DDC16_DIR)/sources.hash: FORCE
	$(call stamp,$@,$(DDC16_PATCHES) $(ECO_SOURCES),$(ECO_COPIED))

$(DDC16_SRC)/applied.txt: $(DDC16_DIR)/sources.hash
	$(call patched_copy,$(DDC16_SRC),$(DDC16_PATCHES))

.PHONY: ddc16-sources
ddc16-sources: $(DDC16_SRC)/applied.txt

# ---------------------------------------------------------------------------
# The derivative's flows and checks
# ---------------------------------------------------------------------------

# The same rules run with PART=ddc16 in a make of their own.
DDC16_MAKE = $(MAKE) --no-print-directory PART=ddc16

.PHONY: ddc16-ci ddc16-all ddc16-signoff ddc16-test

# The simulation checks that need no layout, with their bad inputs
ddc16-test: ddc16-sources
	+$(DDC16_MAKE) check-sim-rtl check-reset-x-case check-dividers-case check-gated-registers-case \
	    check-bench-reset-case check-bench-port-case gate-checks

# Band flow through placement with its floorplan and spare checks, the top
# placed on the band's placement views with its floorplan, scan and spare
# checks, and the early sign-off of both levels
ddc16-ci: ddc16-sources
	+$(DDC16_MAKE) band band-floorplan-check floorplan-check-cases band-spares-check spares-check-cases band-early
	+$(DDC16_MAKE) band-views
	+$(DDC16_MAKE) ddc_top-place ddc_top-check-floorplan ddc_top-check-scan ddc_top-check-scan-case \
	    ddc_top-spares-check ddc_top-early

ddc16-all: ddc16-sources
	+$(DDC16_MAKE) all

ddc16-signoff: ddc16-sources
	+$(DDC16_MAKE) signoff

ifeq ($(PART),ddc16)
$(BAND_SYNTH)/inputs.hash: $(DDC16_SRC)/applied.txt
$(TOP_STAMPS)/synth.hash: $(DDC16_SRC)/applied.txt
endif

# ---------------------------------------------------------------------------
# Release 3.0 layouts
# ---------------------------------------------------------------------------

# Both levels rebuilt byte for byte against the sums of their first builds
# (B25 as rebuilt at 047132c, T30)
DDC16_BAND_DEF := 709f2b6860f0269f043f8352dcacfd5953b90459720d4908c42e3dffef3a5aff
DDC16_TOP_DEF  := e679b2eea4bec8d3782217421ddf941eee2612d5bddeb0ba2793c79a63e68b61

.PHONY: ddc16-release-sums
ddc16-release-sums: $(BAND_FINAL).odb $(TOP_FINAL).odb
	@$(call release_sum,3.0 band B25,$(BAND_FINAL).def,$(DDC16_BAND_DEF))
	@$(call release_sum,3.0 top T30,$(TOP_FINAL).def,$(DDC16_TOP_DEF))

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

ifeq ($(PART),ddc16)
$(BAND_SYNTH)/inputs.hash: $(DDC16_SRC)/applied.txt
$(TOP_STAMPS)/synth.hash: $(DDC16_SRC)/applied.txt
endif

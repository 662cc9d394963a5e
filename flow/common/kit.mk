# ===========================================================================
# kit.mk : ASAP7 libraries, views and cell rules for both levels
# ===========================================================================

KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LIB  := $(KIT_DIR)/lib/NLDM
KIT_LEF  := $(KIT_DIR)/lef

# ---------------------------------------------------------------------------
# Threshold flavours
# ---------------------------------------------------------------------------

# The first flavour gives the flip-flops and the clock cells.
VT_LIST  ?= LVT RVT SLVT
VT_FIRST := $(word 1,$(VT_LIST))
VT_OTHER := $(wordlist 2,$(words $(VT_LIST)),$(VT_LIST))
vt_tag    = $(patsubst %VT,%,$(1))

# ---------------------------------------------------------------------------
# Liberty by corner
# ---------------------------------------------------------------------------

corner_libs = $(foreach vt,$(VT_LIST), \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SS  := $(call corner_libs,SS)
LIBS_TT  := $(call corner_libs,TT)
LIBS_FF  := $(call corner_libs,FF)

# One coefficient SRAM a band: 256 rows of 128 bits at 32 taps, of 64 bits
# at 16
ifeq ($(PART),ddc16)
SRAM_NAME    := fakeram_256x64
else
SRAM_NAME    := fakeram_256x128
endif
SRAM_LIB     := $(KIT_LIB)/$(SRAM_NAME).lib
SRAM_LEF     := $(KIT_LEF)/$(SRAM_NAME).lef

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------

TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(KIT_LEF)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RC     := $(KIT_DIR)/setRC.tcl
KIT_RCX    := $(KIT_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Cell rules
# ---------------------------------------------------------------------------

# DFFHQx4 has Q but no scan twin, and the asynchronous and falling-edge
# flops have no SDFHx1 replacement, so every inferred flop is a DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DFFLQN* \
            SDF* ICG* DHL* DLL* \
            $(foreach vt,$(VT_OTHER),DFF*_ASAP7_75t_$(call vt_tag,$(vt)))

# Cells that the RTL places and that must survive synthesis unchanged
KEEP_CELLS := ICG* AO22x2_ASAP7_75t_R INVx1_ASAP7_75t_R

SCAN_CELL := SDFHx1_ASAP7_75t_$(call vt_tag,$(VT_FIRST))
TAP_CELL  := TAPCELL_ASAP7_75t_$(call vt_tag,$(VT_FIRST))
FILL_CELLS := $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)) FILLER_ASAP7_75t_$(call vt_tag,$(vt)))

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Each group is made in the first flavour, the flavour of the scan cell and
# the tie cells, at the x1 sizes that synthesis also maps to (the smallest
# buffer is x2), so that a metal-only change can use them like any
# synthesized cell. The dont_use list does not bind cells made by script.
spare_cell    = $(1)_ASAP7_75t_$(call vt_tag,$(VT_FIRST))
SPARE_PREFIX := spare_
SPARE_GATES  := $(foreach cell,NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2 AOI22x1 XOR2x1,$(call spare_cell,$(cell)))
SPARE_FLOP   := $(SCAN_CELL)
SPARE_TIE    := $(call spare_cell,TIELOx1)

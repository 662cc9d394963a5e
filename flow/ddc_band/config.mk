# ===========================================================================
# config.mk : band partition settings by stage
# ===========================================================================

# The 2.x part (PART=ddc) builds from the sources as committed. The 16-tap
# derivative (PART=ddc16) builds from the release 2.1 copy with its own
# patch set applied (make ddc16-sources), and differs only in the values
# set under its name here.
# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

BAND_COMMON := rtl/common/clock_gate.sv rtl/common/clock_mux.sv \
               rtl/common/reset_sync.sv rtl/common/sync_cell.sv
BAND_UNITS  := $(addprefix rtl/band/,band_clocks.sv band_regs.sv halfband_fs.sv halfband_h.sv \
                   mixer.sv nco.sv polyphase.sv requantizer.sv sincos_table.sv)

ifeq ($(PART),ddc16)
BAND_TOP    := ddc16_band
BAND_TAPS   := 16
BAND_SOURCE := $(BUILD)/ddc16/src/
else
BAND_TOP    := ddc_band
BAND_TAPS   ?= 32
BAND_SOURCE :=
endif

BAND_RTL       := $(addprefix $(BAND_SOURCE),$(BAND_COMMON) $(sort $(BAND_UNITS) rtl/band/$(BAND_TOP).sv))
BAND_SDC_FUNC  := $(BAND_SOURCE)constraints/ddc_band/func.sdc
BAND_SDC_SHIFT := $(BAND_SOURCE)constraints/ddc_band/shift.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

CORE_UTILIZATION := 0.58
ASPECT           := 2.0
CORE_MARGIN      := 1.08
PLACE_SITE       := asap7sc7p5t
TAP_DISTANCE     := 25
PIN_LAYER        := M3

# South-edge order, west to east. The SRAM under the band stands at R180
# with its pins east, so rd_out[0] is the pin nearest the band and its wire
# turns north first. coef_data therefore rises from bit 0 in the west, and
# the row wires do not cross.
PIN_ORDER  := clk_fs rst_n sync strobe run smp_data0 smp_data1 smp_ovr \
              bus_we bus_re bus_addr bus_wdata bus_rdata coef_data \
              out_iq out_valid test_mode scan_en scan_in scan_out
COEF_ORDER := ascending

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS  := M4-M6

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

SCAN_CHAINS    := 2
SCAN_ENABLE    := scan_en
SCAN_IN        := scan_in
SCAN_OUT       := scan_out
SCAN_OUT_CELL  := BUFx2_ASAP7_75t_L
SCAN_BUF_CELL  := BUFx4_ASAP7_75t_L
SCAN_BUF_FANOUT := 24

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_DENSITY := 0.66
PLACE_SEED    := 1

# Spare groups about 22 x 11 um apart over the core (4 by 4 in the 32-tap
# band, 4 by 3 in the 16-tap one), each cell centre within SPARE_TOLERANCE
# (um) of its grid point
ifeq ($(PART),ddc16)
SPARE_GRID      := array 4 3
else
SPARE_GRID      := array 4 4
endif
SPARE_TOLERANCE := 3.0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# SLVT buffers for the trees, estimated on M5 wires
CLOCK_BUFFERS      := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_ROOT_BUFFER  := BUFx12f_ASAP7_75t_SL
CLOCK_CLUSTER_SIZE := 24
CLOCK_MAX_SKEW     := 30
CLOCK_WIRE_LAYER   := M5

# Register clock gates by their largest branch of a clock: up to 12 and up
# to 24 clock pins, each within 40 ps of clock slew at SS, in SLVT like the
# tree's buffers, so that gated and free branches keep their relation from
# SS to FF. A gate whose registers' mean arrival lies more than
# CLOCK_GATE_TOLERANCE ps from the free registers' of its clock tries up to
# CLOCK_GATE_TRIES other taps within CLOCK_GATE_REACH um.
CLOCK_GATE_CLASSES   := 12 ICGx3_ASAP7_75t_SL 24 ICGx5_ASAP7_75t_SL
CLOCK_GATE_TOLERANCE := 8
CLOCK_GATE_REACH     := 30
CLOCK_GATE_TRIES     := 6

# Divider bits drive their clock muxes from an SLVT x4 scan flop tapped
# about 60 ps ahead of the mean clk_fs register arrival at SS.
DIVIDER_MUXES       := u_band_clocks.u_clock_mux_h.u_mux u_band_clocks.u_clock_mux_q.u_mux
DIVIDER_FLOP        := SDFHx4_ASAP7_75t_SL
DIVIDER_DATA_BUFFER := BUFx2_ASAP7_75t_L
DIVIDER_LEAD        := 60
TAP_CORNER          := SS

# Buffer for output ports that a gate still drives after placement
PORT_BUFFER := BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Repair after the tree (ps)
# ---------------------------------------------------------------------------

# Hold inside a band reads 4 to 6 ps worse in flat timing than alone.
SETUP_MARGIN := 10
HOLD_MARGIN  := 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

ROUTE_ADJUSTMENT := 0.25

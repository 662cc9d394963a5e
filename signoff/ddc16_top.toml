# ===========================================================================
# ddc16_top.toml : sign-off configuration of the 16-tap channelizer top
# ===========================================================================

include = "signoff/ddc16_top.limits.toml"
design  = "build/ddc16/src/designs/ddc16_top.json"

# The power recovery stage writes the final database. Its workload
# activity comes from the power check alone on the stage's start, with
# the band's activity run as the band report.
[vars]
src         = "build/ddc16/src"
band_views  = "build/ddc16_band/views"
band_report = "build/signoff/ddc16_band/report.json"
top_final   = "build/ddc16_top/7_power"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "ddc16_band"
lef  = "$band_views/ddc16_band.lef"
gds  = "$band_views/ddc16_band.gds"
lib  = { slow = "$band_views/ddc16_band_SS.lib", typical = "$band_views/ddc16_band_TT.lib", fast = "$band_views/ddc16_band_FF.lib" }
report = "$band_report"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/ddc16_top/synth/netlist.v"
def   = "$top_final.def"
gds   = "build/ddc16_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$src/constraints/ddc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$src/constraints/ddc_top/shift.sdc"]

# ---------------------------------------------------------------------------
# SRAM
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_fs_n", "rst_cfg_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and enter through reset_sync"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_band_e6.scan_in", "u_band_l1.scan_in", "u_band_l2.scan_in", "u_band_l5.scan_in"]
modes  = ["func"]
reason = "chains 0 to 7 enter the bands straight from the pins; their data is taken only in shift, where it is timed on clk_fs, and in func scan_en is 0"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request*", "u_reg_bridge.acknowledge*",
          "u_coef_access.request*", "u_coef_access.acknowledge*",
          "u_top_clocks.sample_busy*"]
reason = "four-phase request and acknowledge, and the sample-side reset status, each through a sync_cell pair"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_*", "u_reg_bridge.read_data*",
          "u_coef_access.held_*", "u_coef_access.staging*",
          "u_coef_access.read_hold*", "u_coef_access.access_error*"]
reason = "held command, address, data and read-back words, stable while the synchronized request or acknowledge is high"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flip-flops become scan flip-flops after the floorplan and, after global placement, form chains 8 (clk_fs and clk_q) and 9 (clk_cfg) and the 30-flop tails of chains 0 to 7 between the bands' scan_out pins and their scan_out gates"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bumps on a 25 um checkerboard, VDD at the south-west bump, 26 for each
# rail on the 343.872 x 110.160 um die. Each feed point is where the
# bump's own rail crosses from M8 to M9 under it. The lists below are
# generated: make PART=ddc16 ddc_top-bumps runs scripts/bump_points.py on
# the floorplan DEF. Each band carries the power of its own sign-off run.
[power]
sources.VDD = [
    ["M9", 20.336, 15.980], ["M9", 70.336, 15.980], ["M9", 120.336, 15.980], ["M9", 170.336, 15.980],
    ["M9", 220.336, 15.980], ["M9", 270.336, 15.980], ["M9", 320.336, 15.980],
    ["M9", 45.336, 40.980], ["M9", 95.336, 40.980], ["M9", 145.336, 40.980], ["M9", 195.336, 40.980],
    ["M9", 245.336, 40.980], ["M9", 295.336, 40.980],
    ["M9", 20.336, 65.980], ["M9", 70.336, 65.980], ["M9", 120.336, 65.980], ["M9", 170.336, 65.980],
    ["M9", 220.336, 65.980], ["M9", 270.336, 65.980], ["M9", 320.336, 65.980],
    ["M9", 45.336, 90.980], ["M9", 95.336, 90.980], ["M9", 145.336, 90.980], ["M9", 195.336, 90.980],
    ["M9", 245.336, 90.980], ["M9", 295.336, 90.980],
]
sources.VSS = [
    ["M9", 48.536, 19.180], ["M9", 98.536, 19.180], ["M9", 148.536, 19.180], ["M9", 198.536, 19.180],
    ["M9", 248.536, 19.180], ["M9", 298.536, 19.180],
    ["M9", 23.536, 44.180], ["M9", 73.536, 44.180], ["M9", 123.536, 44.180], ["M9", 173.536, 44.180],
    ["M9", 223.536, 44.180], ["M9", 273.536, 44.180], ["M9", 323.536, 44.180],
    ["M9", 48.536, 69.180], ["M9", 98.536, 69.180], ["M9", 148.536, 69.180], ["M9", 198.536, 69.180],
    ["M9", 248.536, 69.180], ["M9", 298.536, 69.180],
    ["M9", 23.536, 94.180], ["M9", 73.536, 94.180], ["M9", 123.536, 94.180], ["M9", 173.536, 94.180],
    ["M9", 223.536, 94.180], ["M9", 273.536, 94.180], ["M9", 323.536, 94.180],
]

# ---------------------------------------------------------------------------
# Goals of the derivative
# ---------------------------------------------------------------------------

# Power of the top's own cells at SS on the workload, as in release 2.0:
# the top's logic is that of 2.1 less the upper half of the read hold
[[goal]]
figure = "top_cells_power_mw"
value  = "power_mw - macro_power_mw"
max    = 2.45

# The setup floor at SS in func of the power recovery stage
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

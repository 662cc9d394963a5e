# ===========================================================================
# ddc_top.toml : sign-off configuration of the channelizer top
# ===========================================================================

include = "signoff/ddc_top.limits.toml"
design  = "designs/ddc_top.json"

[vars]
band_views = "build/ddc_band/views"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ddc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddc_top/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "ddc_band"
lef  = "$band_views/ddc_band.lef"
gds  = "$band_views/ddc_band.gds"
lib  = { slow = "$band_views/ddc_band_SS.lib", typical = "$band_views/ddc_band_TT.lib", fast = "$band_views/ddc_band_FF.lib" }

[[macro]]
name = "fakeram_256x128"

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
from   = ["rst_fs_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in shift the resets are held inactive and every flop runs on clk_fs"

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
ports  = ["scan_in[8]", "scan_out[8]"]
stage  = "layout"
reason = "the top's flip-flops become scan flip-flops after the floorplan and form chain 8 after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bumps on M9 at a 50 um pitch per rail, one feed point each. Each band
# carries the power of its own sign-off run.
[power]
sources.VDD = [
    ["M9", 36.396, 29.92], ["M9", 86.396, 29.92], ["M9", 136.396, 29.92], ["M9", 186.396, 29.92], ["M9", 236.396, 29.92],
    ["M9", 286.396, 29.92], ["M9", 336.396, 29.92], ["M9", 386.396, 29.92], ["M9", 436.396, 29.92], ["M9", 486.396, 29.92],
    ["M9", 36.396, 79.92], ["M9", 86.396, 79.92], ["M9", 136.396, 79.92], ["M9", 186.396, 79.92], ["M9", 236.396, 79.92],
    ["M9", 286.396, 79.92], ["M9", 336.396, 79.92], ["M9", 386.396, 79.92], ["M9", 436.396, 79.92], ["M9", 486.396, 79.92],
    ["M9", 36.396, 129.92], ["M9", 86.396, 129.92], ["M9", 136.396, 129.92], ["M9", 186.396, 129.92], ["M9", 236.396, 129.92],
    ["M9", 286.396, 129.92], ["M9", 336.396, 129.92], ["M9", 386.396, 129.92], ["M9", 436.396, 129.92], ["M9", 486.396, 129.92],
]
sources.VSS = [
    ["M9", 11.396, 29.92], ["M9", 61.396, 29.92], ["M9", 111.396, 29.92], ["M9", 161.396, 29.92], ["M9", 211.396, 29.92],
    ["M9", 261.396, 29.92], ["M9", 311.396, 29.92], ["M9", 361.396, 29.92], ["M9", 411.396, 29.92], ["M9", 461.396, 29.92],
    ["M9", 11.396, 79.92], ["M9", 61.396, 79.92], ["M9", 111.396, 79.92], ["M9", 161.396, 79.92], ["M9", 211.396, 79.92],
    ["M9", 261.396, 79.92], ["M9", 311.396, 79.92], ["M9", 361.396, 79.92], ["M9", 411.396, 79.92], ["M9", 461.396, 79.92],
    ["M9", 11.396, 129.92], ["M9", 61.396, 129.92], ["M9", 111.396, 129.92], ["M9", 161.396, 129.92], ["M9", 211.396, 129.92],
    ["M9", 261.396, 129.92], ["M9", 311.396, 129.92], ["M9", 361.396, 129.92], ["M9", 411.396, 129.92], ["M9", 461.396, 129.92],
]

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/ddc_top/synth/netlist.v"
def   = "build/ddc_top/6_final.def"
gds   = "build/ddc_top/6_final.gds"

# ===========================================================================
# ddc_top.toml : sign-off configuration of the channelizer top
# ===========================================================================

include = ["signoff/ddc_top.limits.toml", "signoff/ddc_top_shared.toml"]
design  = "designs/ddc_top.json"

# The power recovery stage writes the final database. Its workload
# activity comes from the power check alone on the stage's start, with
# the band's activity run as the band report.
[vars]
band_views  = "build/ddc_band/views"
band_report = "build/signoff/ddc_band/report.json"
top_final   = "build/ddc_top/7_power"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "ddc_band"
lef  = "$band_views/ddc_band.lef"
gds  = "$band_views/ddc_band.gds"
lib  = { slow = "$band_views/ddc_band_SS.lib", typical = "$band_views/ddc_band_TT.lib", fast = "$band_views/ddc_band_FF.lib" }
report = "$band_report"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/ddc_top/synth/netlist.v"
def   = "$top_final.def"
gds   = "build/ddc_top/final.gds"

# ---------------------------------------------------------------------------
# Release 2.0 goals
# ---------------------------------------------------------------------------

# Power of the top's own cells at SS on the workload, 9% under release
# 1.1's 2.7023 mW: the register clock gates and the power recovery stage.
# The total follows the bands.
[[goal]]
figure = "top_cells_power_mw"
value  = "power_mw - macro_power_mw"
max    = 2.45

# The recovery stage's setup floor at SS in func
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# The spare cell groups (16 in the band on a 4 by 4 grid, 10 along the
# top's strip) have no figure in sign-off's report, so no goal here holds
# them: the project's spare check does, on the placed and final databases.

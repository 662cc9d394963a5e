# ===========================================================================
# ddc_top_power.toml : sign-off of the top after the power recovery
# ===========================================================================

include = ["signoff/ddc_top.limits.toml", "signoff/ddc_top_shared.toml"]
name    = "ddc_top-power"
design  = "build/eco/qinv/src/designs/ddc_top.json"

[vars]
band_views = "build/power/ddc_band/views"

# ---------------------------------------------------------------------------
# Recovered band
# ---------------------------------------------------------------------------

# Views of the recovered band, and the report of its own sign-off run, from
# which the levels check and the top's drop take the band
[[macro]]
name   = "ddc_band"
lef    = "$band_views/ddc_band.lef"
gds    = "$band_views/ddc_band.gds"
lib    = { slow = "$band_views/ddc_band_SS.lib", typical = "$band_views/ddc_band_TT.lib", fast = "$band_views/ddc_band_FF.lib" }
report = "build/signoff/ddc_band-power/report.json"

# ---------------------------------------------------------------------------
# Frozen 1.1 top
# ---------------------------------------------------------------------------

# The routed 1.1 top is the start. Ports, pins, their order, the outline,
# the clock tree and the placement stay; cells may only take another
# threshold voltage or size of the same function.
[frozen]
start = "build/eco/qinv/ddc_top/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# The top's RTL is unchanged since 1.0; the GDS is streamed with the
# recovered band's GDS.
[files]
synth = "build/ddc_top/synth/netlist.v"
def   = "build/power/ddc_top/stages/power_final.def"
gds   = "build/power/ddc_top/6_final.gds"

# ---------------------------------------------------------------------------
# Power recovery targets
# ---------------------------------------------------------------------------

# The top's own cells, everything but the macros (the four bands, whose
# power follows their own recovery, and the four SRAMs, whose figures are
# the model's): 1.1's 2.7023 mW less 80% of the 0.0234 mW that the power
# recovery record (section 3) states as recoverable on the cells that the
# stage may change, which is less than the 0.135 mW of the 5% aim
[[goal]]
figure = "top_cells_power_mw"
value  = "power_mw - macro_power_mw"
max    = 2.6836

# Setup at SS in func keeps 10 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# Hold in each mode and corner no lower than 1.1's (sign-off figures of
# release 1.1)
[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.030069

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.013644

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.030069

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.006705

# Swaps and downsizes only
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Only the downsized cells' nets are rerouted: at most the 1,828 nets of
# the 1,136 downsize candidates that the stage may change (power recovery
# record, section 3)
[[goal]]
figure = "nets_rerouted"
max    = 1828

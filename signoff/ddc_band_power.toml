# ===========================================================================
# ddc_band_power.toml : sign-off of the band after the power recovery
# ===========================================================================

# The RTL, model and testbench are release 1.1's (the QINV patches
# applied), and the final netlist is proved equal to the 1.1 patched
# synthesis.
include = ["signoff/ddc_band.limits.toml", "signoff/ddc_band_qinv_shared.toml"]
name    = "ddc_band-power"
design  = "build/eco/qinv/src/designs/ddc_band.json"

[files]
synth = "build/eco/qinv/synth/netlist.v"
def   = "build/power/ddc_band/stages/power_final.def"
gds   = "build/power/ddc_band/final.gds"

# ---------------------------------------------------------------------------
# Frozen 1.1 layout
# ---------------------------------------------------------------------------

# The routed 1.1 band is the start. Ports, pins, their order, the outline,
# the clock tree and the placement stay; cells may only take another
# threshold voltage or size of the same function.
[frozen]
start = "build/eco/qinv/ddc_band/stages/eco_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# ---------------------------------------------------------------------------
# Power recovery targets
# ---------------------------------------------------------------------------

# Power at SS on the workload: 1.1's 4.3179 mW less 80% of the 0.0921 mW
# that the power recovery record (section 3) states as recoverable on the
# cells that the stage may change. That is less than the 0.218 mW of the
# 5% aim (4.10 mW), so the aim gives way to it.
[[goal]]
figure = "power_mw"
max    = 4.2442

# Setup at SS in func keeps 10 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# Hold in each mode and corner no lower than 1.1's (sign-off figures of
# release 1.1)
[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.021357

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.009493

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.016535

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.007398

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

# Only the downsized cells' nets are rerouted: at most the 880 nets of
# the 535 downsize candidates that the stage may change (power recovery
# record, section 3)
[[goal]]
figure = "nets_rerouted"
max    = 880

# Leakage before and after, recorded
[[goal]]
figure = "leakage_saved_mw"
value  = "0.112926 - leakage_power_mw"

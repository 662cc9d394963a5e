# ===========================================================================
# ddc_top_qrail.toml : top sign-off on the QRAIL ECO band
# ===========================================================================

include = ["signoff/ddc_top.limits.toml", "signoff/ddc_top_shared.toml"]
name    = "ddc_top-qrail"
design  = "build/eco/qrail/src/designs/ddc_top.json"

[vars]
band_views = "build/eco/qrail/ddc_band/views"
eco_top    = "build/eco/qrail/ddc_top"

# ---------------------------------------------------------------------------
# ECO band
# ---------------------------------------------------------------------------

# Views of the ECO band, and the report of its own sign-off run, from which
# the levels check and the top's drop take the band
[[macro]]
name   = "ddc_band"
lef    = "$band_views/ddc_band.lef"
gds    = "$band_views/ddc_band.gds"
lib    = { slow = "$band_views/ddc_band_SS.lib", typical = "$band_views/ddc_band_TT.lib", fast = "$band_views/ddc_band_FF.lib" }
report = "build/signoff/ddc_band-qrail/report.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# The top's netlist and layout are those of release 2.0 (run T19). Its GDS
# is streamed again with the ECO band's GDS.
[files]
synth = "build/ddc_top/synth/netlist.v"
def   = "$eco_top/7_power.def"
gds   = "$eco_top/final.gds"

# ---------------------------------------------------------------------------
# Frozen 2.0 top
# ---------------------------------------------------------------------------

# STATUS is reached over the existing band register bus, so nothing of the
# top changes. Sign-off refuses a start DEF equal to the final one ("the
# final layout itself"), and reads no database of the layout tool, so its
# start is T19's final netlist, against which ports, netlist and clock tree
# are compared. Placement, base layers, pins, outline and every routing
# layer rest on the make rule that copies T19's DEF and compares it byte
# for byte, which also holds the nets rerouted at 0.
[frozen]
start  = "build/ddc_top/7_power.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "the QRAIL ECO changes the band only; the top is the release 2.0 top"

# ---------------------------------------------------------------------------
# Goals: those of release 2.0, and the ECO's own
# ---------------------------------------------------------------------------

# Power of the top's own cells at SS on the workload, as in release 2.0
[[goal]]
figure = "top_cells_power_mw"
value  = "power_mw - macro_power_mw"
max    = 2.45

# The setup floor at SS in func of release 2.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# The top takes the ECO only through the band's views. Moved cells need a
# layout start, which this frozen table cannot have, so they rest on the
# DEF sum with the placement.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0


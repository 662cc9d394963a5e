# ===========================================================================
# ddc_band_qinv.toml : sign-off of the band with the QINV ECO
# ===========================================================================

include = ["signoff/ddc_band.limits.toml", "signoff/ddc_band_qinv_shared.toml"]
name    = "ddc_band-qinv"
design  = "build/eco/qinv/src/designs/ddc_band.json"

[files]
synth = "build/eco/qinv/synth/netlist.v"
def   = "build/eco/qinv/ddc_band/stages/eco_final.def"
gds   = "build/eco/qinv/ddc_band/final.gds"

# ---------------------------------------------------------------------------
# Frozen 1.0 layout
# ---------------------------------------------------------------------------

# The routed 1.0 band is the start. Its pins, their order and the outline
# stay, and no 1.0 cell moves. The four cells under except are removed:
# they were the last gates of the 1.0 cones of bus_rdata[1] (three) and
# out_iq[1] (one), which the new cones replace and which nothing else reads.
[frozen]
start  = "build/ddc_band/stages/11_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["_15867_", "_15868_", "_15871_", "_16841_"]
reason = "gates of the 1.0 cones of bus_rdata[1] and out_iq[1], replaced by the ECO's cones"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

# Two flip-flops and about ten gates of new cone, with room for about
# ten hold cells on the new scan and clock connections
[[goal]]
figure = "cells_added"
max    = 25

# The nets of the new and the removed cells, and the clock, scan and
# data nets that they join, about three a new cell
[[goal]]
figure = "nets_rerouted"
max    = 60

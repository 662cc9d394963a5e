# ===========================================================================
# ddc_band_qrail.toml : band sign-off with the QRAIL metal-only ECO
# ===========================================================================

include = "signoff/ddc_band.limits.toml"
name    = "ddc_band-qrail"
design  = "build/eco/qrail/src/designs/ddc_band.json"

[vars]
eco = "build/eco/qrail"

# The reference of the equivalence check is the patched RTL synthesized
# afresh; the layout's new logic is built from the 2.0 spares.
[files]
synth = "$eco/synth/netlist.v"
def   = "$eco/ddc_band/stages/eco_final.def"
gds   = "$eco/ddc_band/final.gds"

# Modes: the functional constraints first, then scan shift
[[mode]]
name = "func"
sdc  = ["$eco/src/constraints/ddc_band/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$eco/src/constraints/ddc_band/shift.sdc"]

# clk_fs ports: half of clk_fs on each side
[[timing.port]]
name      = ["rst_n", "sync", "strobe", "run", "smp_*", "bus_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.444444]
output_ns = [0.0, 0.444444]

# clk_q ports: half of clk_q on each side
[[timing.port]]
name      = ["coef_data*", "out_iq*", "out_valid"]
modes     = ["func"]
input_ns  = [0.0, 1.777778]
output_ns = [0.0, 1.777778]

# Scan shift: every port at half of the 10 ns test clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top's testbench, which runs the band, holds the SRAMs
[[macro]]
name = "fakeram_256x128"

# Scan chains and their gates are added in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first placement"

# ---------------------------------------------------------------------------
# Frozen 2.0 layout
# ---------------------------------------------------------------------------

# The 2.0 band's final layout is the start. The ECO rewires spares only, on
# M1 to M4 and the vias between them, so ports, pins, their order, the
# outline, the placement and the base layers stay, and so does every
# layer from V4 up.
[frozen]
start  = "build/ddc_band/stages/12_power.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO on the release 2.0 layout: the changed nets are routed on M1 to M4"

# ---------------------------------------------------------------------------
# Goals: those of release 2.0, and the ECO's own
# ---------------------------------------------------------------------------

# Power at SS on the workload, as in release 2.0
[[goal]]
figure = "power_mw"
max    = 4.10

# The setup floor at SS in func of release 2.0, held by the new paths too
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Recorded only: the nets whose wires changed
[[goal]]
figure = "nets_rerouted_count"
value  = "nets_rerouted"

# ===========================================================================
# ddc16_band.toml : 16-tap band sign-off settings
# ===========================================================================

include = "signoff/ddc16_band.limits.toml"
design  = "build/ddc16/src/designs/ddc16_band.json"

# The derivative's sources are the release 2.1 copy with its own patch set
# (make ddc16-sources). The power recovery stage writes the final database;
# its workload activity comes from the power check alone on the stage's
# start (-D band_final=build/ddc16_band/stages/11_final).
[vars]
src        = "build/ddc16/src"
band_final = "build/ddc16_band/stages/12_power"

[files]
synth = "build/synth/ddc16_band/netlist.v"
def   = "$band_final.def"
gds   = "build/ddc16_band/final.gds"

# Modes: the functional constraints first, then scan shift
[[mode]]
name = "func"
sdc  = ["$src/constraints/ddc_band/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$src/constraints/ddc_band/shift.sdc"]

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
name = "fakeram_256x64"

# Scan chains and their gates are added in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first placement"

# ---------------------------------------------------------------------------
# Goals of the derivative
# ---------------------------------------------------------------------------

# Power at SS on the workload: the 2.0 band's 4.005 mW less about half of
# the polyphase filter's power and of its clk_q pins, about 3.55 mW, with
# room for the estimate
[[goal]]
figure = "power_mw"
max    = 3.70

# The setup floor at SS in func of the power recovery stage
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# Outline at 58% starting utilization from the synthesized cell area with
# scan flops and spares, 2:1: 75.060 x 37.530 um (floorplan document,
# section 9). It joins the locked limits at the derivative's RTL freeze.
[[goal]]
figure = "die_area_um2"
max    = 2817.1

# The twelve spare cell groups (4 by 3) have no figure in sign-off's
# report: the project's spare check holds them on the placed and final
# databases.

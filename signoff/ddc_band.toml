# ===========================================================================
# ddc_band.toml : band sign-off settings that follow the implementation
# ===========================================================================

include = "signoff/ddc_band.limits.toml"
design  = "designs/ddc_band.json"

# The power recovery stage writes the final database. Its workload
# activity comes from the power check alone on the stage's start
# (-D band_final=build/ddc_band/stages/11_final).
[vars]
band_final = "build/ddc_band/stages/12_power"

[files]
synth = "build/synth/ddc_band/netlist.v"
def   = "$band_final.def"
gds   = "build/ddc_band/final.gds"

# Modes: the functional constraints first, then scan shift
[[mode]]
name = "func"
sdc  = ["constraints/ddc_band/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddc_band/shift.sdc"]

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
# Release 2.0 goals
# ---------------------------------------------------------------------------

# Power at SS on the workload, 5% under release 1.1's 4.3179 mW: the
# register clock gates and the power recovery stage
[[goal]]
figure = "power_mw"
max    = 4.10

# The recovery stage's setup floor at SS in func
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# The spare cell groups (16 in the band on a 4 by 4 grid, 10 along the
# top's strip) have no figure in sign-off's report, so no goal here holds
# them: the project's spare check does, on the placed and final databases.

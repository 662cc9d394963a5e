# ===========================================================================
# ddc_band_qinv_shared.toml : band sign-off settings on the QINV sources
# ===========================================================================

# Modes, ports and scan of the band on the patched sources, common to the
# QINV ECO (release 1.1) and the power recovery on it (release 1.2)

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/qinv/src/constraints/ddc_band/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/qinv/src/constraints/ddc_band/shift.sdc"]

# ---------------------------------------------------------------------------
# Ports, as for the 1.0 band
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["rst_n", "sync", "strobe", "run", "smp_*", "bus_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.444444]
output_ns = [0.0, 0.444444]

[[timing.port]]
name      = ["coef_data*", "out_iq*", "out_valid"]
modes     = ["func"]
input_ns  = [0.0, 1.777778]
output_ns = [0.0, 1.777778]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first placement"

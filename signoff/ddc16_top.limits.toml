# 16-tap channelizer top: limits from the specification

kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the top's own estimate of 11,000 cells
cells = 22000

# Clocks, functional mode
[[timing.clock]]
name           = "clk_fs"
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_att"
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_q"
modes          = ["func"]
period_ns      = 3.555556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name           = "lane_clk"
modes          = ["func"]
period_ns      = 3.555556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks, scan shift mode: 100 MHz on clk_fs, dividers bypassed
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ADC samples and overrange, west edge: 65% of clk_fs, 100 ps minimum,
# after clk_fs at its pin, where the ADC launches them
[[timing.port]]
name      = "adc_*"
modes     = ["func"]
input_ns  = [0.100, 0.578]
against   = "pin"

# Attenuator word, west edge: 65% of clk_fs against the forwarded clk_att
[[timing.port]]
name      = "att_*"
modes     = ["func"]
output_ns = [0.0, 0.578]
against   = "pin"

# Band output lanes, east edge: 45% of clk_q against the forwarded lane_clk
[[timing.port]]
name      = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes     = ["func"]
output_ns = [0.0, 1.6]
against   = "pin"

# Register port, north edge: 40% of clk_cfg
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every port at 40% of the 10 ns test clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Static IR drop: this level's share of the 3% budget (band 0.5%)
[limits]
ir_drop_pct = 2.5

# SRAM power taken for the drop, as for the 256x128 (one access energy in the kit)
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

# Signal layers to M7, M8 and M9 for supplies
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Throughput: one complex sample per 16 clk_fs cycles (4 clk_q) on every lane
[[goal]]
figure = "bench_lane_fs_cycles_per_sample"
min    = 16.0
max    = 16.0

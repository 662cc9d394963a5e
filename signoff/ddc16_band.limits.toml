# 16-tap band partition: limits from the specification

kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the 16-tap band's estimate of 11,000 cells
cells = 22000

# Clocks, functional mode
[[timing.clock]]
name           = "clk_fs"
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_h"
modes          = ["func"]
period_ns      = 1.777778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name           = "clk_q"
modes          = ["func"]
period_ns      = 3.555556
uncertainty_ns = [0.008, 0.107]

# Clocks, scan shift mode: 100 MHz on clk_fs, dividers bypassed
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Static IR drop: this level's share of the 3% budget (top 2.5%)
[limits]
ir_drop_pct = 0.5

# Power at the slow corner, as the targets are stated
[power]
corner = "SS"

# Signal and supply layers: M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

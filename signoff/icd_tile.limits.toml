# icd_tile: the detector tile, hardened once and placed sixteen times.
kind = "block"
kit = "asap7"
cells = 50000                  # twice the tile's estimate of 25,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3 % static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 89.154 x 89.100 um, sized for 62 % utilisation
[[goal]]
figure = "die_area_um2"
min = 7943.0
max = 7944.3

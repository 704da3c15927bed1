# icd_tile_g1000: the detector tile of speed grade 1000, hardened once and placed sixteen times.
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
period_ns = 1.000              # 1.0 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# The outline of the 900 MHz grade, so that the grade drops into its slot: 89.154 x 89.100 um
[[goal]]
figure = "die_area_um2"
min = 7943.0
max = 7944.3

# icd_tile_g1000_spare: the 1.0 GHz tile with spare groups in its base layers, on release 1.2's tile
include = ["signoff/icd_tile_g1000.limits.toml", "signoff/icd_tile_g1000_spare.frozen.toml"]
design = "designs/icd_tile_g1000_spare.json"

[files]
synth = "build/icd_tile_g1000/synth.v"
def = "build/icd_tile_g1000_spare/final.def"
gds = "build/icd_tile_g1000_spare/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icd_tile_func.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/icd_tile_shift.sdc"]

# Tile port budgets: the top gets 60 % of the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and chains are added after synthesis"

# Grade 1000 targets
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# The spares
# Sixteen groups of fourteen cells (twelve gates and two ties) and four spare flops. The
# [frozen] table comes from the insertion's change record.
[[goal]]
figure = "cells_added"
min = 228
max = 228

# icd_tile_g1000: sign-off of the hardened tile in speed grade 1000
include = "signoff/icd_tile_g1000.limits.toml"
design = "designs/icd_tile_g1000.json"

[files]
synth = "build/icd_tile_g1000/synth.v"
def = "build/icd_tile_g1000/final.def"
gds = "build/icd_tile_g1000/final.gds"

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

# icd_top: sign-off of the top level with its sixteen tiles
include = ["signoff/icd_top.limits.toml", "signoff/icd_top_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/icd_top/synth.v"
def = "build/icd_top/final.def"
gds = "build/icd_top/final.gds"

[[macro]]
name = "icd_tile"
lef = "build/icd_tile/views/icd_tile.lef"
gds = "build/icd_tile/final.gds"
lib = { slow = "build/icd_tile/views/icd_tile_ss.lib", typical = "build/icd_tile/views/icd_tile_tt.lib", fast = "build/icd_tile/views/icd_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/icd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icd_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and the top's own chains are added after synthesis"

include = "signoff/blesbok_tcs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/blesbok_tcs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blesbok_tcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blesbok_tcs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

include = "signoff/sfb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sfb/synth/woad_sfb.v"
def = "build/sfb/final/woad_sfb.def"
gds = "build/sfb/final/woad_sfb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

include = "signoff/tlde.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tlde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlde_shift.sdc"]

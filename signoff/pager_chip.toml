include = "signoff/pager_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pager_chip.v"
def = "build/flow/results/ihp-sg13g2/pager_chip/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/pager_chip/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pager_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pager_chip.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pager_chip.mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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

# CORNERS
# The pad cells' timing comes from the I/O library at the matching core corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Galibier-WIS release 1.1 DRC with the kit's extra rules, on the line test pattern ECO's GDS
#
# Run once on the finished ECO GDS before hand-off, outside CI, with
# signoff run signoff/galibier_wis_test_pattern.extra_drc.toml --only drc --out build/signoff/extra_drc_test_pattern
# The ECO's own configuration leaves these rules out, as that of 1.0 does, because they take over an hour.

include = ["signoff/galibier_wis.limits.toml"]
name = "galibier_wis_test_pattern-extra-drc"
design = "eco/design.json"
patience = 3

[files]
synth = "build/galibier_wis_test_pattern/synth/galibier_wis.v"
def = "build/galibier_wis_test_pattern/eco.def"
gds = "build/galibier_wis_test_pattern/eco.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Galibier-WIS release 1.5 DRC with the kit's extra rules, on the filled GDS of the base layout
#
# Run once on the finished 1.5 GDS before hand-off, outside CI and apart from any other sign-off run, with
# signoff run signoff/galibier_wis_1_5.extra_drc.toml --only drc --out build/signoff/extra_drc_1_5
# The 1.5 configuration leaves these rules out, as those of 1.0 and 1.1 do, because they take hours at this size.

include = ["signoff/galibier_wis.limits.toml"]
name = "galibier_wis_1_5-extra-drc"
design = "release_1_5/design.json"
patience = 3

[files]
synth = "build/galibier_wis_1_5/synth/galibier_wis.v"
def = "build/galibier_wis_1_5/eco.def"
gds = "build/galibier_wis_1_5/filled.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

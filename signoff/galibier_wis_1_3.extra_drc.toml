# Galibier-WIS release 1.3 DRC with the kit's extra rules, on the filled GDS of the metal-only ECO
#
# Run once on the finished 1.3 GDS before hand-off, outside CI and apart from any other sign-off run, with
# signoff run signoff/galibier_wis_1_3.extra_drc.toml --only drc --out build/signoff/extra_drc_1_3
# The 1.3 configuration leaves these rules out, as those of 1.0 to 1.2 do, because they take hours at this size.

include = ["signoff/galibier_wis.limits.toml"]
name = "galibier_wis_1_3-extra-drc"
design = "release_1_3/design.json"
patience = 3

[files]
synth = "build/galibier_wis_1_3/synth/galibier_wis.v"
def = "build/galibier_wis_1_3/eco.def"
gds = "build/galibier_wis_1_3/filled.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Galibier-WIS DRC with the kit's extra rules
#
# Run once on the finished GDS before hand-off, outside CI, with
# signoff run signoff/galibier_wis.extra_drc.toml --only drc --out build/signoff/extra_drc
# The main configuration leaves these rules out, as a release of this size does, because they take over an hour.

include = ["signoff/galibier_wis.limits.toml"]
name = "galibier_wis-extra-drc"
design = "design.json"
patience = 3

[vars]
layout = "eco"

[files]
synth = "build/galibier_wis/synth/galibier_wis.v"
def = "build/galibier_wis/$layout.def"
gds = "build/galibier_wis/$layout.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Galibier-WIS release 1.5 density run: the kit's density rules on the filled GDS of the base layout
#
# Run with the block's sign-off by make signoff, apart in its own folder:
# signoff run signoff/galibier_wis_1_5.density.toml --only drc --out build/signoff/density_1_5
#
# The block's configuration leaves the density rules out, because they judge every metal of a finished chip and
# TopMetal2 is the chip's layer, which the chip routes and fills over the block. The rules on the block's own layers
# (Metal1 to Metal5, TopMetal1, Activ, GatPoly) are the block's alone: the covering abstract keeps the chip's fill
# out of them over the whole core, and an 800 um window fits inside the block's height. So this run must pass every
# density rule, the window rules included, but TopMetal2's, which stand in signoff/pending as the chip's layer.

include = ["signoff/galibier_wis.limits.toml"]
name = "galibier_wis_1_5-density"
design = "release_1_5/design.json"
patience = 3

[files]
synth = "build/galibier_wis_1_5/synth/galibier_wis.v"
def = "build/galibier_wis_1_5/eco.def"
gds = "build/galibier_wis_1_5/filled.gds"

[decks]
extra_rules = false
density = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

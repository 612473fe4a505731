include = "signoff/fallow_fac.limits.toml"
design = "design.json"

# The kit's extra DRC rules, which the main configuration leaves out, on the
# same GDS. The first attempt had no verdict after 100 minutes, so the decks
# get ten times the usual time. Run with --only drc.
patience = 10

[files]
synth = "build/synth/fallow_fac.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

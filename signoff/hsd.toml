# ============================================================================
# hsd.toml   Sign-off configuration of the hsd level
# ============================================================================

include = ["signoff/hsd.limits.toml", "signoff/hsd.common.toml"]
design  = "design.json"

[files]
synth = "build/hsd/synth.v"
def   = "build/hsd/final.def"
gds   = "build/hsd/final.gds"

# ============================================================================
# hsd.toml   Sign-off configuration of the hsd level
# ============================================================================

include = ["signoff/hsd.limits.toml", "signoff/hsd.common.toml"]
design  = "design.json"

[files]
synth = "build/hsd/synth.v"
def   = "build/hsd/final.def"
gds   = "build/hsd/final.gds"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each drops one product term of IRQ_STATUS, which the bench must catch
[[fault]]
patch = "tests/faults/irq_status_done.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_status_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_status_refused.patch"
fails = "bench"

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
# Goals of release 3.0
# ----------------------------------------------------------------------------

# Power at the workload, typical corner: release 2.0 burned 54.52 mW; the
# clock gates are to bring it to 32 mW at most
[[goal]]
figure = "power_mw"
max    = 32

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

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
# Goals of release 4.0
# ----------------------------------------------------------------------------

# Die 2% under release 3.0's 3,899,865 um2, at 1.4:1 and 55.5 to 56.0% final
# utilization (specification, section 8.1)
[[goal]]
figure = "die_area_um2"
max    = 3822000

# Power at the workload, typical corner: release 3.0 burned 28.53 mW, and
# the smaller die must not buy its area back with power
[[goal]]
figure = "power_mw"
max    = 29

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

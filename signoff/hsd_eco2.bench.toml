# ============================================================================
# hsd_eco2.bench.toml   Planted faults of release 2.1's bench
# ============================================================================

# ----------------------------------------------------------------------------
# IRQ_STATUS product terms
# ----------------------------------------------------------------------------

# Each patch edits the patched copy under the ECO's build folder, which the
# sign-off of release 2.1 reads, and never the head's RTL

[[fault]]
patch = "tests/faults/irq_status_done.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_status_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_status_refused.patch"
fails = "bench"

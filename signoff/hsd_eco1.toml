# ============================================================================
# hsd_eco1.toml   Sign-off configuration of ECO 1 on release 1.0
# ============================================================================

include = ["signoff/hsd.limits.toml", "signoff/hsd.common.toml", "signoff/hsd_eco1.frozen.toml"]
name    = "hsd_eco1"
design  = "build/eco1/design.json"

# The patched RTL and bench are a copy under the ECO's build folder, which
# make writes from the frozen files and the patches in eco/
[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ----------------------------------------------------------------------------
# Size of the ECO, bounded from its first complete trial (record ECO 1,
# section 3)
# ----------------------------------------------------------------------------

# 649 copied cone cells, 103 registers, 20 clock leaves, 50 repair buffers
# and 25 hold cells made 847
[[goal]]
figure = "cells_added"
max    = 900

# Every frozen cell stays where it was
[[goal]]
figure = "cells_moved"
max    = 0

# 1,692 in the trial: the new and changed nets, their neighbours that the
# router moved, and the frozen nets of the removed cells
[[goal]]
figure = "nets_rerouted"
max    = 1800

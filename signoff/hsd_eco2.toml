# ============================================================================
# hsd_eco2.toml   Sign-off configuration of release 2.1 (ECO 2)
# ============================================================================

include = ["signoff/hsd.limits.toml", "signoff/hsd.common.toml", "signoff/hsd_eco2.bench.toml"]
name    = "hsd_eco2"
design  = "build/eco2/design.json"

# The patched RTL and bench are a copy under the ECO's build folder, which
# make writes from the head's files and the patches in eco/
[files]
synth = "build/eco2/synth.v"
def   = "build/eco2/final.def"
gds   = "build/eco2/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change on release 2.0's routed layout
# ----------------------------------------------------------------------------

# The start is release 2.0's final.def as make rebuilds it, which the ECO
# stage checks against the released MD5 sum before it starts. The layers
# listed must equal the start: the change is made on Metal1 to Metal3 and
# Via1 to Via2, and needed no Metal4 jumper.
[frozen]
start  = "build/hsd/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 2.1 remakes only the masks of Metal1 to Metal3 and Via1 to Via2"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The touched nets of the plan: 14 new, 11 frozen nets that gain a branch,
# and 12 that lose a pin (three capture nets, the ID term's old net and
# eight tie nets of the used spares)
[[goal]]
figure = "nets_rerouted"
max    = 37

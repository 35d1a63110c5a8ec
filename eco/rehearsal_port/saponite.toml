# ============================================================================
# saponite.toml : sign-off of the port rehearsal at saponite
# ============================================================================

# The release's own configuration and limits. make metal-eco points its
# variables at the changed build and the patched sources with -D.
include = ["signoff/saponite.toml"]
name    = "rehearsal_port-saponite"

# ----------------------------------------------------------------------------
# Frozen against the released level
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco/rehearsal_port/saponite/start.odb"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
reason = "a metal-only change rewires spare and tie cells, and adds, moves, removes or resizes no cell"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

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

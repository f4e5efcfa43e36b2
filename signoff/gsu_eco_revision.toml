# ============================================================================
# gsu_eco_revision.toml: frozen base and goals of the ECO revision
# ============================================================================
# Both speed grades' configurations of the ECO revision include this file
# and set the start variable to the base's final DEF.

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The revision is made in metal only: every cell of the signed-off base,
# fill included, stays in its place at its size, and ports, pins and their
# order, the outline and the clock tree stay as they are. Both changes use
# spares of the base, so nothing is excepted.

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# ----------------------------------------------------------------------------
# Goals of the ECO revision
# ----------------------------------------------------------------------------
# No cell is added, removed, resized or moved, and only the nets that the
# two patches touch are routed again. nets_rerouted is the count that the
# ECO B stage writes for the revision (eco_revision_count.txt: nets routed
# again or removed by either stage), which make eco-diff holds it to.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 176

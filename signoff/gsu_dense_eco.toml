# ============================================================================
# gsu_dense_eco.toml: sign-off configuration of the derivative's ECO revision
# ============================================================================
# The revision is the derivative base's routed database with ECO A and ECO B
# made on its own spare cells in metal only, and the RTL, bench and model
# with their patches.

include  = ["signoff/gsu_dense.limits.toml", "signoff/gsu_block.toml"]
design   = "eco/gsu_eco.json"
patience = 3

[vars]
synth   = "build/eco/synth/gsu.v"
results = "build/gsu_dense/flow/results/asap7/gsu/eco_b"
start   = "build/gsu_dense/flow/results/asap7/gsu/base/6_final.def"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/gsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gsu_shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Every cell of the derivative base, fill included, stays in its place at its
# size, and ports, pins and their order, the outline and the clock tree stay
# as they are. Both changes use the base's own spares.

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# ----------------------------------------------------------------------------
# Goals of the ECO revision
# ----------------------------------------------------------------------------
# nets_rerouted is the count that the derivative's ECO B stage writes for the
# revision (eco_revision_count.txt), which make eco-diff holds it to.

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
max = 173

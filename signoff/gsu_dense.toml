# ============================================================================
# gsu_dense.toml: sign-off configuration of the dense-server derivative
# ============================================================================
# The derivative is the 2:1 part's netlist laid out in the 3:2 slot, binned
# at the 800 MHz grade.

include  = ["signoff/gsu_dense.limits.toml", "signoff/gsu_block.toml"]
design   = "design.json"
patience = 3

[vars]
synth   = "build/flow/synth/gsu.v"
results = "build/gsu_dense/flow/results/asap7/gsu/base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/gsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gsu_shift.sdc"]

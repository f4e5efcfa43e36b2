# ============================================================================
# gsu_900.toml: sign-off configuration of the gsu block, 900 MHz grade
# ============================================================================

include  = ["signoff/gsu_900.limits.toml", "signoff/gsu_block.toml"]
design   = "build/grade_900/design.json"
patience = 3

[vars]
synth   = "build/flow/synth/gsu.v"
results = "build/flow/results/asap7/gsu/base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/gsu_func_900.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gsu_shift_900.sdc"]

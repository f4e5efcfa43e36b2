# ============================================================================
# gsu.toml: sign-off configuration of the gsu block, 800 MHz grade
# ============================================================================

include  = ["signoff/gsu.limits.toml", "signoff/gsu_block.toml"]
design   = "design.json"
patience = 3

[vars]
synth   = "build/flow/synth/gsu.v"
results = "build/flow/results/asap7/gsu/base"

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
# Goals of release 1.1
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max = 70.0

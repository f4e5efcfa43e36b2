# ============================================================================
# gsu_eco_900.toml: sign-off configuration of the ECO revision, 900 MHz grade
# ============================================================================
# The ECO revision is the base's routed database with ECO A and ECO B made
# on its spare cells in metal only, and the RTL, bench and model with their
# patches.

include  = ["signoff/gsu_900.limits.toml", "signoff/gsu_block.toml", "signoff/gsu_eco_revision.toml"]
design   = "build/grade_900/gsu_eco.json"
patience = 3

[vars]
synth   = "build/eco/synth/gsu.v"
results = "build/flow/results/asap7/gsu/eco_b"
start   = "build/flow/results/asap7/gsu/base/6_final.def"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/gsu_func_900.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gsu_shift_900.sdc"]

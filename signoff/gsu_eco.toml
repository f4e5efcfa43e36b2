# ============================================================================
# gsu_eco.toml: sign-off configuration of the ECO revision, 800 MHz grade
# ============================================================================
# The ECO revision is the base's routed database with ECO A and ECO B made
# on its spare cells in metal only, and the RTL, bench and model with their
# patches.

include  = ["signoff/gsu.limits.toml", "signoff/gsu_block.toml", "signoff/gsu_eco_revision.toml"]
design   = "eco/gsu_eco.json"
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

# ============================================================================
# checks.mk: simulator command line of the own checks
# ============================================================================
# Included by scripts/checks.mk.

# Four-state run from X, on 4 threads. poppy exits 1 on $error, and the
# file list holds absolute paths.
X_SIM := poppy sim --threads 4 --seed 1
X_SIM_FILES := -f
X_SIM_TOP := --top

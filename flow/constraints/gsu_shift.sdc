# ============================================================================
# gsu_shift.sdc: scan shift mode constraints of gsu, 800 MHz grade
# ============================================================================

set gsu_mode  shift
set gsu_grade 800
source flow/constraints/gsu_common.sdc

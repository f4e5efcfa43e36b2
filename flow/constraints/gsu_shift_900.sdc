# ============================================================================
# gsu_shift_900.sdc: scan shift mode constraints of gsu, 900 MHz grade
# ============================================================================

set gsu_mode  shift
set gsu_grade 900
source flow/constraints/gsu_common.sdc

# ============================================================================
# gsu_func_900.sdc: functional mode constraints of gsu, 900 MHz grade
# ============================================================================

set gsu_mode  func
set gsu_grade 900
source flow/constraints/gsu_common.sdc

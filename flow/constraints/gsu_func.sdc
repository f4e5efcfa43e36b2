# ============================================================================
# gsu_func.sdc: functional mode constraints of gsu, 800 MHz grade
# ============================================================================

set gsu_mode  func
set gsu_grade 800
source flow/constraints/gsu_common.sdc

# ============================================================================
# gsu_func.sdc: functional mode constraints of gsu
# ============================================================================

set gsu_mode func
source flow/constraints/gsu_common.sdc

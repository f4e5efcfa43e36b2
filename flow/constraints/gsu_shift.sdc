# ============================================================================
# gsu_shift.sdc: scan shift mode constraints of gsu
# ============================================================================

set gsu_mode shift
source flow/constraints/gsu_common.sdc

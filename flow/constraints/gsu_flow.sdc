# ============================================================================
# gsu_flow.sdc: layout constraints of gsu, scan enable free
# ============================================================================

# Functional timing with scan_en left free, so that placement and repair see
# the shift paths as well. Sign-off holds scan_en by case analysis per mode.
set gsu_mode func
set flow_scan_free 1
source flow/constraints/gsu_common.sdc

# ============================================================================
# gsu_flow_800.sdc: layout constraints of the 800 MHz grade, scan enable free
# ============================================================================

# Functional timing of the 800 MHz grade with scan_en left free, for a
# part binned at that grade alone. Sign-off holds scan_en by case analysis
# per mode.
set gsu_mode  func
set gsu_grade 800
set flow_scan_free 1
source flow/constraints/gsu_common.sdc

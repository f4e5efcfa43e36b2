# ============================================================================
# gsu_flow.sdc: layout constraints of gsu, scan enable free
# ============================================================================

# Functional timing of the 900 MHz grade with scan_en left free, so that
# placement and repair see the shift paths as well. The 800 MHz grade has
# setup room by construction, since every budget is a fixed share of the
# period. Sign-off holds scan_en by case analysis per mode and grade.
set gsu_mode  func
set gsu_grade 900
set flow_scan_free 1
source flow/constraints/gsu_common.sdc

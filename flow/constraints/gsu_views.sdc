# ============================================================================
# gsu_views.sdc: timing view constraints of gsu, 800 MHz grade
# ============================================================================

# Functional mode without the input driving cells, since a timing view would
# count the driver into every arc and the parent drives the pins itself.
set gsu_mode  func
set gsu_grade 800
set gsu_views 1
source flow/constraints/gsu_common.sdc

# ============================================================================
# gsu_views_900.sdc: timing view constraints of gsu, 900 MHz grade
# ============================================================================

# Functional mode without the input driving cells, since a timing view would
# count the driver into every arc and the parent drives the pins itself.
set gsu_mode  func
set gsu_grade 900
set gsu_views 1
source flow/constraints/gsu_common.sdc

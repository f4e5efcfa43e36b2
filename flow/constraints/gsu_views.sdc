# ============================================================================
# gsu_views.sdc: constraints for the block's timing views
# ============================================================================

# Functional mode without the input driving cells, since a timing view would
# count the driver into every arc and the parent drives the pins itself.
set gsu_mode func
set gsu_views 1
source flow/constraints/gsu_common.sdc

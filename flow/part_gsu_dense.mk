# ============================================================================
# part_gsu_dense.mk: the dense-server derivative in its 3:2 slot
# ============================================================================

PART_BUILD = build/gsu_dense

# The die is the largest 3:2 rectangle on the site and row grids within the
# 40,500 um2 slot, and the starting utilization follows from it (51.4%).
# Both queue pairs are flush with the core edges, so that each inner SRAM
# stands 35.5 um from the centre line, clear of the crossbars' busiest cuts.
PART_FLOORPLAN     = --aspect 1.5 --die-area 40500 --queue-gap 19.0 19.0 --queue-edge 0.0 0.0
PART_OUTLINE_CHECK = --outline die --aspect 1.5 --aspect-tolerance 0.01 --die-area 40500 \
                     --utilization 51.4 --utilization-tolerance 3.0

PART_SIGNOFF   = gsu_dense gsu_dense_eco
PART_VIEW_SDC  = gsu_func gsu_shift
PART_CLASS_SDC = flow/constraints/gsu_func.sdc

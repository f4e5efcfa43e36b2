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

# The part is binned at 800 MHz alone, so the layout is repaired to that
# grade. Against the 900 MHz constraints the tree stage added 3,791 setup
# buffers, whose nets raised the cut through the west pair's inner SRAM from
# 0.657 placed to 0.719 on the final layout.
PART_FLOW_SDC = gsu_flow_800.sdc

# At the 2:1 part's 0.62 the placer spread the north band's crossbar cells
# west over the west pair's inner SRAM, where the cut through it read 0.684
# (2,477 nets at 86.16 um, 3,621 tracks); at 0.70 they stay nearer the
# centre line, where the cuts have room.
PART_PLACE_DENSITY = 0.70

# ECO B's cones take the spare cluster that leaves the fewest nets long
# enough to need a drive buffer, with ECO A's spares left out
PART_ECO_B_CONES = --cluster-choice drive --taken $(ECO_A_RESULTS)/eco_spares.txt

PART_SIGNOFF   = gsu_dense gsu_dense_eco
PART_VIEW_SDC  = gsu_func gsu_shift
PART_CLASS_SDC = flow/constraints/gsu_func.sdc

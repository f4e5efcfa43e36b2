# ============================================================================
# part_gsu_dense.mk: the dense-server derivative in its 3:2 slot
# ============================================================================

PART_BUILD = build/gsu_dense

# The die is the largest 3:2 rectangle on the site and row grids within the
# 40,500 um2 slot, and the starting utilization follows from it (51.4%).
# The west pair is flush with the core, with a 15 um channel, so that its
# inner SRAM ends at 83.69 um, west of the cuts at 84 to 92 um that the
# scheduler input, request and response nets cross (0.706 on the final
# layout at 84.16 um with a 19 um channel). The east pair keeps the 2:1
# part's rules: a 19 um channel, 8 um clear of the clock pins, where the
# flush pair cost some 23 ps of tree insertion.
PART_FLOORPLAN     = --aspect 1.5 --die-area 40500 --queue-gap 15.0 19.0 --queue-edge 0.0 8.0
PART_OUTLINE_CHECK = --outline die --aspect 1.5 --aspect-tolerance 0.01 --die-area 40500 \
                     --utilization 51.4 --utilization-tolerance 3.0

# The part is binned at 800 MHz alone, so the layout is repaired to that
# grade, with 3,286 setup buffers at the tree stage against 3,791 at the
# 900 MHz constraints.
PART_FLOW_SDC = gsu_flow_800.sdc

# At the 2:1 part's 0.62 the placer spread the north band's crossbar cells
# west over the west pair's inner SRAM, where the cut through it read 0.684
# (2,477 nets at 86.16 um, 3,621 tracks); at 0.70 they stay nearer the
# centre line, where the cuts have room.
PART_PLACE_DENSITY = 0.70

# ECO B's cones take the spare cluster that leaves the fewest nets long
# enough to need a drive buffer, with ECO A's spares left out
PART_ECO_B_CONES = --cluster-choice drive --taken $(ECO_A_RESULTS)/eco_spares.txt

# Half as many M5 straps over each queue SRAM as the 2:1 part has, because
# the SRAM pins' wires leave the narrower west channel over the SRAMs on M5
# and M7, where the straps took about a third of M5 (first-route overflow
# 474 tracks at 1.35 um, 221 at 2.7 um)
PART_PDN_QUEUE_PITCH = 2.7

# Each cut through the west pair's inner SRAM crosses one bank pair, which
# leaves 3,357 tracks, and read 0.68 on the final layout. The columns over
# both inner SRAMs are held to 45% in global placement (0.669).
PART_SRAM_COLUMN_DENSITY = 45

PART_SIGNOFF     = gsu_dense gsu_dense_eco
PART_VIEW_SDC    = gsu_func gsu_shift
PART_VIEW_GRADES = 800
PART_CLASS_SDC   = flow/constraints/gsu_func.sdc

# The commit of the layout inputs that the part keeps (release 1.7)
PART_RELEASE = 2501893

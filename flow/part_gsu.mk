# ============================================================================
# part_gsu.mk: the 2:1 part, outline and targets of release 1.4
# ============================================================================

PART_BUILD = build

# The core is sized from the cells at 46% starting utilization in 2:1. The
# west queue pair is flush with the core, so that its inner SRAM ends west of
# the wiring between lanes 4 and 5, and the east pair stands 8 um clear of
# the clock pins.
PART_FLOORPLAN     = --aspect 2.0 --utilization 0.46 --queue-gap 19.0 19.0 --queue-edge 0.0 8.0
PART_OUTLINE_CHECK = --aspect 2.0 --aspect-tolerance 0.02 --utilization 46.0 --utilization-tolerance 3.0

# Layout constraints: the 900 MHz grade, which the 800 MHz grade meets with
# room on the same layout
PART_FLOW_SDC = gsu_flow.sdc

# Cell density over the queue SRAMs next to the centre: the placer's own
PART_SRAM_COLUMN_DENSITY =

# Pitch of the M5 straps over each queue SRAM
PART_PDN_QUEUE_PITCH = 1.35

# Target density of global placement
PART_PLACE_DENSITY = 0.62

# ECO B's cones take the cluster within reach of their registers
PART_ECO_B_CONES =

# Sign-off configurations and the grade that judges the layout's classes
PART_SIGNOFF     = gsu gsu_900 gsu_eco gsu_eco_900
PART_VIEW_SDC    = gsu_func gsu_shift gsu_func_900 gsu_shift_900
PART_VIEW_GRADES = 800 900
PART_CLASS_SDC   = flow/constraints/gsu_func_900.sdc

# The commit of the layout inputs that the part keeps (release 1.7)
PART_RELEASE = 2501893

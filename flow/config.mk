# ============================================================================
# config.mk: layout flow settings of gsu
# ============================================================================

export DESIGN_NAME      = gsu
export DESIGN_NICKNAME  = gsu
export PLATFORM         = asap7
export FLOW_DIR_REPO    = $(abspath $(dir $(DESIGN_CONFIG)))

# ----------------------------------------------------------------------------
# Netlist, libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export VERILOG_FILES    = $(SYNTH_NETLIST_FILES)
export SDC_FILE         = $(FLOW_DIR_REPO)/constraints/$(PART_FLOW_SDC)
export GSU_SDC          = $(SDC_FILE)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline, macro places and pins come from floorplan.py.

PART ?= gsu
include $(FLOW_DIR_REPO)/part_$(PART).mk
PLAN_DIR ?= $(abspath $(FLOW_DIR_REPO)/../$(PART_BUILD)/flow/floorplan)
include $(PLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL  = $(PLAN_DIR)/macros.tcl
export FOOTPRINT_TCL        = $(PLAN_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MACRO_PLACE_HALO     = 2 2
export PDN_TCL              = $(FLOW_DIR_REPO)/pdn.tcl
export PDN_QUEUE_PITCH      = $(PART_PDN_QUEUE_PITCH)
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export POST_FLOORPLAN_TCL   = $(FLOW_DIR_REPO)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                   = $(PART_PLACE_DENSITY)
export GPL_TIMING_DRIVEN               = 1
export GPL_ROUTABILITY_DRIVEN          = 1
export SCAN_CHAINS_FILE                = $(PLAN_DIR)/../scan/chains.txt
export SCAN_STITCHED_FILE              = $(PLAN_DIR)/../scan/chains_stitched.txt
export HOLD_SLACK_MARGIN               = 0
export SETUP_SLACK_MARGIN              = 0

# Highest cell density, in percent, in the column of the two lane banks that
# abut at the centre line, during global placement
export PLACE_CENTRE_DENSITY            = 35

# Highest cell density, in percent, in the columns over the two queue SRAMs
# next to the centre line, or empty for none
export PLACE_SRAM_COLUMN_DENSITY       = $(PART_SRAM_COLUMN_DENSITY)

# Queue pairs whose read registers stand in a region above the pair's pin
# channel during global placement, and where the registers that drive the
# pairs' write data stand: 0 where the placer puts them, 1 in the pin
# channel, 2 at the places of the first placement (see place_global.tcl)
export PLACE_QUEUE_READ_PAIRS          = west east
export PLACE_QUEUE_WRITES              = 2

# Robustness trial only: memory clock gates fixed beside their macros
# before global placement, where the tree stage puts them later
export PLACE_MEMORY_GATES_FIXED       ?= 0

# Hold delay cells, freed for hold repair alone. SLVT ones are left out
# because they count against the SLVT share.
export HOLD_CELLS                      = HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL              = $(FLOW_DIR_REPO)/cts_pre.tcl
export POST_CTS_TCL             = $(FLOW_DIR_REPO)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING   = 1

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_DIR_REPO)/hold_cells.tcl
export SKIP_INCREMENTAL_REPAIR  = 0
export PRE_FINAL_REPORT_TCL     = $(FLOW_DIR_REPO)/final_pre.tcl
export SKIP_REPORT_METRICS      = 0

# Hold is repaired to this margin on the routed, extracted design, so the
# repairs before routing aim at zero.
export ROUTED_HOLD_SLACK_MARGIN = 5

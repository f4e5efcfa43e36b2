# ============================================================================
# cts_pre.tcl: clock wires and tree settings
# ============================================================================

set block [ord::get_db_block]

source $::env(FLOW_DIR_REPO)/memory_gates.tcl

# Clock wires are routed on M5 and above, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------
# The tree grows from the clock pins at the south end of the east edge. SLVT
# buffers keep core_clk within 350 ps of insertion across the die (LVT gave
# 392 to 421 ps). Skew is bounded, or the builder spends it on data paths.
# The root is the strongest buffer: with the builder's BUFx4 there, its
# slow edge cost the trunk's first stages some 28 ps, and core_clk reached
# 362 ps at SS on the wire-length placement.

set ::env(CTS_ARGS) [list -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew 60 -max_slew 55 -repair_clock_nets]

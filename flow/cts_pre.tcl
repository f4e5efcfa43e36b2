# ============================================================================
# cts_pre.tcl: clock wires and SRAM clock pins before the tree
# ============================================================================

set block [ord::get_db_block]

# Clock wires are routed on M5 and above, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins come off now and join the
# register tree afterwards.

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------
# The tree grows from the clock pins at the south end of the east edge. SLVT
# buffers keep core_clk within 350 ps of insertion across the die (LVT gave
# 392 to 421 ps). Skew is bounded, or the builder spends it on data paths.

set ::env(CTS_ARGS) [list -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -max_skew 60 -repair_clock_nets]

# ============================================================================
# cts_post.tcl: clock balance and timing repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gated clocks
# ----------------------------------------------------------------------------
# The builder can leave a gate of ten registers or fewer driving its
# registers straight, which breaks the clock-pin slew limit. Such a net gets
# one buffer at the middle of its registers.

set unit [$block getDbUnitsPerMicron]
set mended 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        set location [[$iterm getInst] getLocation]
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
    }
    set count [llength $sinks]
    insert_buffer -net [$gclk getName] -buffer_cell BUFx4_ASAP7_75t_SL \
        -location [list [expr {$sum_x / $count / $unit}] [expr {$sum_y / $count / $unit}]] \
        -buffer_name gated_clock_buffer -net_name gated_clock
    incr mended
}
puts "clock: $mended gated clock nets given a buffer"

# ----------------------------------------------------------------------------
# Core reset synchronizer
# ----------------------------------------------------------------------------
# The AXI4-Lite readies are gated by the core reset, a half-period path from
# the synchronizer's second stage into axil_clk that keeps some 170 ps at
# 900 MHz. The second stage's clock pin moves from its leaf to the net that
# drives the leaf's buffer, so the reset launches one buffer earlier. The
# register stays within the sign-off's window for port registers.

set launch_inst [sta::sta_to_db_inst [get_cells u_core_reset_sync.second_stage_n*]]
set launch_clock [$launch_inst findITerm CLK]
set leaf_net [$launch_clock getNet]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
set upper_net [[$leaf_buffer findITerm A] getNet]
$launch_clock disconnect
$launch_clock connect $upper_net
puts "clock: [$launch_inst getName] moved from [$leaf_net getName] to [$upper_net getName],\
      ahead of [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName])"

# ----------------------------------------------------------------------------
# axil_clk against core_clk
# ----------------------------------------------------------------------------
# The AXI4-Lite readies are gated by the core reset, a half-period path from
# core_clk into axil_clk, and the builder leaves the small axil_clk tree some
# 90 ps ahead of core_clk. Buffers at the clk_axil pin bring its mean arrival
# to within 10 ps of core_clk's at the slow corner.

set ::clock_tree_built 1
read_sdc $::env(GSU_SDC)
estimate_parasitics -placement

set axil_port [$block findBTerm clk_axil]
set unit [$block getDbUnitsPerMicron]
set bpin_box [lindex [[lindex [$axil_port getBPins] 0] getBoxes] 0]
set axil_x [expr {[[$block getCoreArea] xMax] / double($unit) - 3.0}]
set axil_y [expr {([$bpin_box yMin] + [$bpin_box yMax]) / 2.0 / $unit}]
for {set added 0} {$added < 12} {incr added} {
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
    if {$gap < 10} {
        break
    }
    insert_buffer -net [[$axil_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_SL \
        -location [list $axil_x $axil_y] -buffer_name axil_balance -net_name axil_balance
    estimate_parasitics -placement
}
puts "clock: $added buffers ahead of the axil_clk tree, core_clk leads by [format %.1f $gap] ps"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR_REPO)/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the tree
# has changed: the constraints are read again.

read_sdc $::env(GSU_SDC)
estimate_parasitics -placement
report_clock_min_period
source $::env(FLOW_DIR_REPO)/hold_cells.tcl
repair_timing_helper

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
# Hold repair can move a port's register load behind a delay cell and leave
# the port's other loads on the port itself, where the port buffer was taken
# out before placement. Such a port gets one buffer ahead of all its loads.

set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input -net_name input
        incr port_buffers
    }
}
puts "ports: $port_buffers input ports buffered again"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_metrics 4 "cts final"

# ============================================================================
# eco_b.tcl: sticky partial-fault bit in STATUS bit 2, on spares
# ============================================================================

source $::env(FLOW_DIR_REPO)/eco_common.tcl

# ----------------------------------------------------------------------------
# Sticky flop
# ----------------------------------------------------------------------------
# The new sticky bit is the spare flop nearest the existing one. It already
# stands on a core_clk leaf and in a chain, so the tree and the chains stay
# as they are.

set sticky_flop {u_counters.sticky$_DFF_P_}
set partial [eco_cell DFFHQNx1_ASAP7_75t_R {u_counters.sticky[1]$_DFF_P_} {} [list $sticky_flop]]

# ----------------------------------------------------------------------------
# Core reset of the cones
# ----------------------------------------------------------------------------
# The synchronizer's output also drives the AXI4-Lite readies on a
# half-period path, and a load there costs that path its slack. The cones
# take the same reset from a net of its buffer tree instead: one of the
# output's polarity, outside the fan-in of every output port, nearest the
# sticky flop.

set sync_output [eco_pin_net {u_core_reset_sync.second_stage_n$_DFF_P_} QN]
set port_drivers [lmap cell [get_fanin -to [all_outputs] -flat -only_cells] {get_full_name $cell}]
lassign [[eco_inst $sticky_flop] getLocation] sticky_x sticky_y
set core_reset ""
set best_distance 0
set tree [list [list $sync_output 0]]
while {[llength $tree]} {
    set tree [lassign $tree entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set branch [[$inst findITerm Y] getNet]
        if {$branch eq "NULL"} {
            continue
        }
        set branch_inverted [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
        lappend tree [list $branch $branch_inverted]
        if {$branch_inverted || [lsearch -exact $port_drivers [$inst getName]] >= 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sticky_x) + abs($y - $sticky_y)}]
        if {$core_reset eq "" || $distance < $best_distance} {
            set core_reset $branch
            set best_distance $distance
        }
    }
}
if {$core_reset eq ""} {
    error "eco: no branch of the core reset lies outside the output ports' fan-in"
}
puts [format "eco: core reset from %s, %.1f um from the sticky flop" [$core_reset getName] \
    [expr {double($best_distance) / $::eco_unit}]]

# ----------------------------------------------------------------------------
# Cones of the sticky bits and the STATUS clear pulse
# ----------------------------------------------------------------------------
# Copied gate for gate from the changed RTL's synthesis on the pool's kinds
# by eco_cones.py, each cone or far fan-in tree as a group. The old cones
# stay placed with their outputs open.

source $::env(ECO_CONES)

# ----------------------------------------------------------------------------
# Read data of ID and STATUS
# ----------------------------------------------------------------------------
# Bits 0 and 2 of the read register gain a term each, ahead of their D pins:
# ID bit 0 (revision 0x0101) and STATUS bit 2. The terms come from the patch
# module eco_b_read, synthesized on the pool's kinds.

set word_n {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend word_n [eco_pin_net "u_csr.read_word\[$bit\]\$_DFFE_PP_" QN]
}
set pending_n [eco_pin_net {u_csr.read_pending$_SDFF_PP0_} QN]
set partial_n [eco_pin_net {u_counters.sticky[1]$_DFF_P_} QN]
set read_flops [list {u_csr.axil_rdata[0]$_DFFE_PP_} {u_csr.axil_rdata[2]$_DFFE_PP_}]
set old_d0 [eco_pin_net [lindex $read_flops 0] D]
set old_d2 [eco_pin_net [lindex $read_flops 1] D]
set new_d0 [eco_net eco_b_read_0]
set new_d2 [eco_net eco_b_read_2]

source $::env(ECO_READ)

eco_connect [eco_inst [lindex $read_flops 0]] D $new_d0
eco_connect [eco_inst [lindex $read_flops 1]] D $new_d2

# ----------------------------------------------------------------------------
# Timing and patch output
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach flop [list {u_counters.sticky[1]$_DFF_P_} $sticky_flop {u_csr.status_fault_clear$_DFF_P_} {*}$read_flops] {
    set pin [get_pins "[[eco_inst $flop] getName]/D"]
    report_checks -to $pin -digits 1 -format end
    report_checks -to $pin -path_delay min -digits 1 -format end
}

eco_save

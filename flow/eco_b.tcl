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
# Cones of the sticky bits and the STATUS clear pulse
# ----------------------------------------------------------------------------
# Copied gate for gate from the changed RTL's synthesis on the pool's kinds
# by eco_cones.py. The old cones stay placed with their outputs open.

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

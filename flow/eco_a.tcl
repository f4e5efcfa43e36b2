# ============================================================================
# eco_a.tcl: scatter requests held below two credits
# ============================================================================

source $::env(FLOW_DIR_REPO)/eco_common.tcl

# ----------------------------------------------------------------------------
# Gate on the request-ID flag
# ----------------------------------------------------------------------------
# Every functional load of rid_available_q lies in the issue condition, so
# gating the flag with (credit_q[1] | ~cur_scatter_q) gives the new condition
# without touching the rest of the loop. The flops have QN outputs, so the
# gate drives the flag's inverse: rid_available_n | (credit_n[1] & cur_scatter).
# The scan path from the flag flop keeps the ungated net.

set flag_flop {u_issue.rid_available_q$_DFF_P_}
set credit_flop {u_issue.credit_q[1]$_DFFE_PP_}
set scatter_flop {u_issue.cur_scatter_q$_DFF_P_}

set flag_n [eco_buffered [eco_pin_net $flag_flop QN]]
set credit_n [eco_pin_net $credit_flop QN]
set scatter_n [eco_pin_net $scatter_flop QN]

set scatter [eco_inverted $scatter_n]
if {$scatter eq ""} {
    set scatter [eco_net eco_a_cur_scatter]
    eco_cell INVx1_ASAP7_75t_R eco_a_scatter_inv [list A $scatter_n Y $scatter] [list $scatter_flop]
}

# The credit flop can stand far from the issue condition. Its QN output, which
# also feeds the next scan flop, takes a buffer at the flop rather than the
# gate's long wire, which broke the slew limit and cost 93 ps of setup on the
# release 1.1 base.
set credit_far [eco_net eco_a_credit_n]
eco_cell BUFx4_ASAP7_75t_R eco_a_credit_buffer [list A $credit_n Y $credit_far] [list $credit_flop]

set loads [eco_functional_loads $flag_n]
set gated_n [eco_net eco_a_issue_flag_n]
eco_cell AO21x1_ASAP7_75t_R eco_a_issue_credit \
    [list A1 $credit_far A2 $scatter B $flag_n Y $gated_n] [lmap load $loads {[$load getInst] getName}]
foreach load $loads {
    eco_connect [$load getInst] [[$load getMTerm] getName] $gated_n
}

# ----------------------------------------------------------------------------
# Place, time, route, save
# ----------------------------------------------------------------------------

eco_place

estimate_parasitics -placement
report_checks -through [get_pins eco_a_issue_credit/Y] -digits 1
report_checks -through [get_pins eco_a_issue_credit/Y] -path_delay min -digits 1

eco_route
eco_save

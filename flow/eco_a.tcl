# ============================================================================
# eco_a.tcl: scatter requests held below two credits, on spares
# ============================================================================

source $::env(FLOW_DIR_REPO)/eco_common.tcl

# ----------------------------------------------------------------------------
# Gate on the request-ID flag
# ----------------------------------------------------------------------------
# Every functional load of rid_available_q lies in the issue condition, so
# gating the flag with (credit_q[1] | ~cur_scatter_q) gives the new condition
# without touching the rest of the loop. The flops have QN outputs, so the
# gate drives the flag's inverse. The scan path from the flag flop keeps the
# ungated net. The gate takes the spare cluster nearest the issue condition.

set flag_flop {u_issue.rid_available_q$_DFF_P_}
set credit_flop {u_issue.credit_q[1]$_DFFE_PP_}
set scatter_flop {u_issue.cur_scatter_q$_DFF_P_}

set flag_n [eco_buffered [eco_pin_net $flag_flop QN]]
set credit_n [eco_pin_net $credit_flop QN]
set scatter_n [eco_pin_net $scatter_flop QN]
set loads [eco_functional_loads $flag_n]
set gated_n [eco_net eco_a_issue_flag_n]
set near [concat [list $flag_flop $credit_flop $scatter_flop] [lmap load $loads {[$load getInst] getName}]]

# The scatter flag arrives last, so the gate is one OAI21 that takes it from
# the flop's QN. The flag and the credit are inverted by spares of the same
# cluster.
set patch [open $::env(ECO_GATE)]
set kinds [lmap line [split [read $patch] "\n"] {expr {[regexp {^eco_cell (\S+)} $line -> kind] ? $kind : [continue]}}]
close $patch
set ::eco_cluster [eco_nearest_cluster $near [concat $kinds INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R]]
set flag [eco_net eco_a_issue_flag]
set credit [eco_net eco_a_credit]
eco_cell INVx1_ASAP7_75t_R eco_a_flag_inverter [list Y $flag A $flag_n] [list $flag_flop]
eco_cell INVx1_ASAP7_75t_R eco_a_credit_inverter [list Y $credit A $credit_n] [list $credit_flop]
source $::env(ECO_GATE)
set ::eco_cluster ""

# The credit arrives last, and the OAI21's A2 input, nearer the output,
# switches it sooner, so the credit takes A2 and the scatter flag A1
set gate [eco_inst eco_a_cell_0]
if {[[$gate getMaster] getName] ne "OAI21x1_ASAP7_75t_R"} {
    error "eco: ECO A's gate is [[$gate getMaster] getName], not one OAI21"
}
eco_connect $gate A1 $scatter_n
eco_connect $gate A2 $credit

foreach load $loads {
    eco_connect [$load getInst] [[$load getMTerm] getName] $gated_n
}

# ----------------------------------------------------------------------------
# Timing and patch output
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -through [get_nets eco_a_issue_flag_n] -digits 1
report_checks -through [get_nets eco_a_issue_flag_n] -path_delay min -digits 1

eco_save

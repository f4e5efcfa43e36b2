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
# ungated net. The gate is the first patch cell, so it takes the spares
# nearest the issue condition.

set flag_flop {u_issue.rid_available_q$_DFF_P_}
set credit_flop {u_issue.credit_q[1]$_DFFE_PP_}
set scatter_flop {u_issue.cur_scatter_q$_DFF_P_}

# The scatter flag is taken from the inverter that the base already has on
# the flop's QN, which saves the gate a stage on that path.
set flag_n [eco_buffered [eco_pin_net $flag_flop QN]]
set credit_n [eco_pin_net $credit_flop QN]
set scatter [eco_inverted [eco_pin_net $scatter_flop QN]]
if {$scatter eq ""} {
    error "eco: no inverter on the QN of $scatter_flop"
}
set loads [eco_functional_loads $flag_n]
set gated_n [eco_net eco_a_issue_flag_n]
foreach iterm [$scatter getITerms] {
    if {[$iterm isOutputSignal]} {
        set scatter_inverter [[$iterm getInst] getName]
    }
}
set near [concat [list $flag_flop $credit_flop $scatter_inverter] [lmap load $loads {[$load getInst] getName}]]

set patch [open $::env(ECO_GATE)]
set kinds [lmap line [split [read $patch] "\n"] {expr {[regexp {^eco_cell (\S+)} $line -> kind] ? $kind : [continue]}}]
close $patch
set ::eco_cluster [eco_nearest_cluster $near $kinds]
source $::env(ECO_GATE)
set ::eco_cluster ""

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

# ============================================================================
# eco_b.tcl: sticky partial-fault bit in STATUS bit 2
# ============================================================================

source $::env(FLOW_DIR_REPO)/eco_common.tcl

# ----------------------------------------------------------------------------
# New sticky flop
# ----------------------------------------------------------------------------
# The flop takes the existing sticky bit's clock leaf and scan enable, and
# joins its chain just ahead of it. Its name keeps the escaped brackets of
# the netlist's other register names, so that the netlist and parasitics
# writers treat it as one name and not as a bus bit.

set sticky_flop {u_counters.sticky$_DFF_P_}
set partial_flop {u_counters.sticky\[1\]$_DFF_P_}

set sticky [eco_inst $sticky_flop]
set partial_n [eco_net eco_b_fault_partial_n]
set scan_link [eco_pin_net $sticky_flop SI]
eco_cell [[$sticky getMaster] getName] $partial_flop \
    [list CLK [eco_pin_net $sticky_flop CLK] SE [eco_pin_net $sticky_flop SE] SI $scan_link QN $partial_n] \
    [list $sticky_flop]
eco_connect $sticky SI $partial_n

# ----------------------------------------------------------------------------
# Cones of the sticky bits and the STATUS clear pulse
# ----------------------------------------------------------------------------
# Copied gate for gate from the changed RTL's synthesis by eco_cones.py.

source $::env(ECO_CONES)

# ----------------------------------------------------------------------------
# Read data of ID and STATUS
# ----------------------------------------------------------------------------
# Bits 0 and 2 of the read register gain a term each, ORed at their D pins:
# ID bit 0 (revision 0x0101) and STATUS bit 2. Both words have address bits
# 9:2 and 0 at zero, and bit 1 tells them apart. Every other word keeps the
# old value, which is 0 in these bits for ID and STATUS.

set word_n {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend word_n [eco_pin_net "u_csr.read_word\[$bit\]\$_DFFE_PP_" QN]
}
set pending_n [eco_pin_net {u_csr.read_pending$_SDFF_PP0_} QN]
set pending [eco_inverted $pending_n]
if {$pending eq ""} {
    set pending [eco_net eco_b_read_pending]
    eco_cell INVx1_ASAP7_75t_R eco_b_read_pending_inv [list A $pending_n Y $pending] \
        [list {u_csr.read_pending$_SDFF_PP0_}]
}

set read_flops [list {u_csr.axil_rdata[0]$_DFFE_PP_} {u_csr.axil_rdata[2]$_DFFE_PP_}]
set word_high [eco_net eco_b_word_high]
set word_mid [eco_net eco_b_word_mid]
set word_low [eco_net eco_b_word_low]
set status_partial [eco_net eco_b_status_partial]
eco_cell AND4x1_ASAP7_75t_R eco_b_word_high_and \
    [list A [lindex $word_n 9] B [lindex $word_n 8] C [lindex $word_n 7] D [lindex $word_n 6] Y $word_high] \
    $read_flops
eco_cell AND4x1_ASAP7_75t_R eco_b_word_mid_and \
    [list A [lindex $word_n 5] B [lindex $word_n 4] C [lindex $word_n 3] D [lindex $word_n 2] Y $word_mid] \
    $read_flops
eco_cell AND4x1_ASAP7_75t_R eco_b_word_low_and \
    [list A $word_high B $word_mid C [lindex $word_n 0] D $pending Y $word_low] $read_flops
eco_cell NOR2x1_ASAP7_75t_R eco_b_status_partial_nor \
    [list A [lindex $word_n 1] B $partial_n Y $status_partial] $read_flops

foreach bit {0 2} select [list [lindex $word_n 1] $status_partial] {
    set flop "u_csr.axil_rdata\[$bit\]\$_DFFE_PP_"
    set old [eco_pin_net $flop D]
    set new [eco_net eco_b_read_$bit]
    eco_cell AO21x1_ASAP7_75t_R eco_b_read_${bit}_or [list A1 $word_low A2 $select B $old Y $new] [list $flop]
    eco_connect [eco_inst $flop] D $new
}

# ----------------------------------------------------------------------------
# Sweep, place, time, route, save
# ----------------------------------------------------------------------------

eco_sweep
eco_place

estimate_parasitics -placement
foreach flop [list $partial_flop $sticky_flop {u_csr.status_fault_clear$_DFF_P_} {*}$read_flops] {
    report_checks -to [get_pins "$flop/D"] -digits 1 -format end
    report_checks -to [get_pins "$flop/D"] -path_delay min -digits 1 -format end
}

eco_route
eco_save

# The chain list gains the new flop ahead of the sticky bit, and the chain's
# inversion flips with one more QN stage.
set chains_in [open $::env(ECO_CHAINS_IN)]
set chains_out [open $::env(RESULTS_DIR)/chains.txt w]
set header ""
set lines {}
foreach line [split [read $chains_in] "\n"] {
    if {[string match "chain *" $line]} {
        lappend lines $line
        set header [expr {[llength $lines] - 1}]
    } elseif {$line eq $sticky_flop} {
        lappend lines $partial_flop $line
        set flipped [lreplace [lindex $lines $header] end end [expr {1 - [lindex [lindex $lines $header] end]}]]
        lset lines $header [join $flipped]
    } elseif {$line ne ""} {
        lappend lines $line
    }
}
close $chains_in
puts $chains_out [join $lines "\n"]
close $chains_out

# ============================================================================
# scan_swap.tcl: scan flops in place of plain flops
# ============================================================================
# The QN flops have scan twins of the same drive (SDFHx1 for DFFHQNx1) but
# more pins, so each flop is created anew under its own name. The two stages
# of each reset synchronizer keep their plain flops, so no chain passes
# through them.

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Reset synchronizer stages
# ----------------------------------------------------------------------------

# Sinks behind buffers and inverters, as {inst pin} pairs
proc sinks_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set outputs [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] ? $term : [continue]}
            }]
            set inputs [lmap term [$inst getITerms] {
                expr {[$term isInputSignal] ? $term : [continue]}
            }]
            if {![$master isSequential] && [llength $inputs] == 1 && [llength $outputs] == 1
                && ![$master isBlock] && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

set synchronizer {}
foreach port {rst_n rst_axil_n} {
    set net [[$block findBTerm $port] getNet]
    foreach stage {1 2} {
        set next {}
        foreach sink [sinks_through_buffers $net] {
            lassign $sink inst pin
            if {[[$inst getMaster] isSequential] && $pin eq "D"} {
                lappend synchronizer [$inst getName]
                set next [[$inst findITerm QN] getNet]
            }
        }
        if {$next eq ""} {
            error "scan: no stage $stage of the $port synchronizer"
        }
        set net $next
    }
}
puts "scan: synchronizer flops kept plain: [lsort $synchronizer]"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        continue
    }
    if {$name in $synchronizer} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped"

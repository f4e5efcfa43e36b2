# ============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ============================================================================
# The chains follow the global placement: 16 chains on core_clk in vertical
# strips of equal size, one on axil_clk. Each chain snakes through bands of
# its strip. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The port behind buffers, inverters and clock gates on a clock pin
proc clock_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

set domain(clk) {}
set domain(clk_axil) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![info exists domain($source)]} {
        error "scan: [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    lappend domain($source) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set band [expr {10 * [$block getDbUnitsPerMicron]}]

proc snake {flops band} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set forward [expr {!$forward}]
    }
    return $order
}

set chains {}
set core [lsort -integer -index 1 $domain(clk)]
set count [llength $core]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    lappend chains [snake [lrange $core $first $last] $band]
}
lappend chains [snake $domain(clk_axil) $band]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# scan_out is tied low in the RTL: the tie cell goes and the last flop drives
# the port.

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

file mkdir [file dirname $::env(SCAN_CHAINS_FILE)]
set listing [open $::env(SCAN_CHAINS_FILE) w]
set index 0
foreach chain $chains {
    if {![llength $chain]} {
        error "scan: chain $index is empty"
    }
    set from [port_net $block "scan_in\[$index\]"]
    set clock [expr {$index < 16 ? "core_clk" : "axil_clk"}]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $from
        set from [[$inst findITerm QN] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $from
        }
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        foreach iterm [$tied getITerms] {
            set cell [$iterm getInst]
            if {[string match TIE* [[$cell getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $cell
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $out_port connect $from

    # SDFH has only QN, so a chain of odd length inverts
    puts $listing "chain $index $clock scan_in\[$index\] scan_out\[$index\] inverted [expr {[llength $chain] % 2}]"
    foreach flop $chain {
        puts $listing [[lindex $flop 0] getName]
    }
    puts "scan: chain $index on $clock, [llength $chain] flops"
    incr index
}
close $listing

# The tree stage reorders the chains into the list above, so it reads the
# stitched order from a copy of its own. A second tree stage in the same
# folder then starts from the stitch, as a clean build does.
file copy -force $::env(SCAN_CHAINS_FILE) $::env(SCAN_STITCHED_FILE)

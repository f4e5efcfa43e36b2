# ============================================================================
# eco_common.tcl: load, edit helpers, place, route and save of an ECO stage
# ============================================================================
# Sourced by each ECO stage. ECO_START names the routed database that the
# stage starts from, ECO_SDC its constraints, and the stage writes its
# database as 6_1_fill.odb of its own flow variant, so that the flow's final
# report and GDS steps take it from there.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
set ::eco_touched {}
set ::eco_added {}
set ::eco_orphans {}
set ::eco_removed {}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

proc eco_port_net {port} {
    set bterm [$::eco_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no net on port $port"
    }
    return [$bterm getNet]
}

# Output of an inverter that the net already drives, if any
proc eco_inverted {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    return ""
}

# Last net of a chain of buffers that the net drives alone
proc eco_buffered {net} {
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# True where a pin leads, through buffers alone, only to scan inputs
proc eco_scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
        return 0
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        return 0
    }
    foreach load [$out getITerms] {
        if {[$load isInputSignal] && ![eco_scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Input pins on the net other than scan inputs. A hold or repair buffer on
# the way to the next flop's scan input belongs to the chain, and moving it
# onto the gated net would take the chain through the gate.
proc eco_functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_scan_only $iterm]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "eco: [$net getName] has no functional load"
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} {
        lappend ::eco_touched $net
    }
}

proc eco_net {name} {
    set net [odb::dbNet_create $::eco_block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    eco_touch $net
    return $net
}

# A new cell, put at the centre of the instances near until legalization
# moves it to a free site
proc eco_cell {master_name name connections near} {
    set master [$::eco_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::eco_block $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    foreach {pin net} $connections {
        eco_connect $inst $pin $net
    }
    set x 0
    set y 0
    foreach other $near {
        lassign [[eco_inst $other] getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
    }
    set count [llength $near]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $inst
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    eco_touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# The register's D pin leaves its old cone, whose gates are removed where
# nothing else reads them
proc eco_reconnect_d {register net} {
    set inst [eco_inst $register]
    set old [[$inst findITerm D] getNet]
    eco_connect $inst D $net
    if {$old ne "NULL"} {
        lappend ::eco_orphans [$old getName]
    }
}

# Gates, buffers and ties whose outputs drive nothing any more
proc eco_sweep {} {
    set removed 0
    while {[llength $::eco_orphans]} {
        set ::eco_orphans [lassign $::eco_orphans name]
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] \
                {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        foreach driver $drivers {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
                continue
            }
            set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $outputs] != 1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend ::eco_orphans [[$iterm getNet] getName]
                    eco_touch [$iterm getNet]
                }
            }
            puts "eco: removed [$inst getName] [$master getName]"
            lappend ::eco_removed [$inst getName]
            odb::dbInst_destroy $inst
            incr removed
        }
        if {![llength [$net getITerms]]} {
            set ::eco_touched [lsearch -all -inline -exact -not $::eco_touched $net]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Legalization with every other cell held
# ----------------------------------------------------------------------------

proc eco_place {} {
    set held {}
    foreach inst [$::eco_block getInsts] {
        if {[lsearch -exact $::eco_added $inst] >= 0} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $::eco_added {
        puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}

# ----------------------------------------------------------------------------
# Routing, fill and save
# ----------------------------------------------------------------------------

# The touched nets lose their wires and are routed again; every other wire
# stays. The arguments are the flow's own detailed-routing settings.
proc eco_route {} {
    foreach net $::eco_touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
}

proc eco_save {} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
    puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed,\
        [llength $::eco_touched] nets routed again"
}

# Fill comes out before the edits and back after routing
remove_fillers
global_route -start_incremental

# ============================================================================
# eco_common.tcl: load, spare assignment and patch output of an ECO stage
# ============================================================================
# Sourced by each ECO stage. ECO_START names the routed database that the
# stage starts from and ECO_SDC its constraints. A stage changes connections
# only: every patch cell is a spare of the base, and no cell is added,
# removed, moved or resized. It writes the patched DEF without the touched
# nets' wires and the list of those nets; the held routing stage routes them.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
set ::eco_unit [$::eco_block getDbUnitsPerMicron]
set ::eco_touched {}
set ::eco_used {}
set ::eco_opened {}
set ::eco_orphans {}
array set ::eco_alias {}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# A register that the patch creates is a spare flop, found by its alias
proc eco_inst {name} {
    if {[info exists ::eco_alias($name)]} {
        set name $::eco_alias($name)
    }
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

proc eco_is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# Output of an inverter that the net already drives, if any
proc eco_inverted {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match INV* [$master getName]] && ![eco_is_spare [$iterm getInst]]} {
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

# True where a pin leads, through buffers and inverters alone, only to scan
# inputs
proc eco_scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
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
# Spares
# ----------------------------------------------------------------------------
# A spare is free while its output drives no net. The one nearest the
# centre of the given instances is taken, so the stage assigns its
# timing-critical cells first.

proc eco_centre {near} {
    set x 0
    set y 0
    foreach other $near {
        lassign [[eco_inst $other] getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
    }
    set count [llength $near]
    if {!$count} {
        error "eco: no instance to place a spare by"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

proc eco_is_free {inst} {
    if {[lsearch -exact $::eco_used $inst] >= 0} {
        return 0
    }
    set net [[eco_output $inst] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    # A spare flop drives only the next scan input until it is used
    return [expr {[string match SDFH* [[$inst getMaster] getName]] &&
        ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![eco_scan_only $iterm] ? $iterm : [continue]}}]]}]
}

# A patch whose cells drive each other takes them from one cluster where it
# can: ::eco_cluster names it, and only when that cluster has no free spare
# of a kind is the nearest one elsewhere taken.
set ::eco_cluster ""

proc eco_cluster_of {inst} {
    regexp {^(spare_(?:[a-z]+|g[0-9]+_[0-9]+))_} [$inst getName] -> cluster
    return $cluster
}

proc eco_free_spare {master_name near} {
    lassign [eco_centre $near] x y
    set best ""
    foreach inst [$::eco_block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || ![eco_is_spare $inst] || ![eco_is_free $inst]} {
            continue
        }
        if {$::eco_cluster ne "" && [eco_cluster_of $inst] ne $::eco_cluster} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq "" && $::eco_cluster ne ""} {
        set cluster $::eco_cluster
        set ::eco_cluster ""
        set best [list 0 [eco_free_spare $master_name $near]]
        set ::eco_cluster $cluster
    }
    if {$best eq ""} {
        error "eco: no free spare $master_name"
    }
    return [lindex $best 1]
}

# The cluster nearest the given instances that holds a free spare of every
# given kind. With a reach in um, a cluster farther away is not taken, and
# none is an empty name.
proc eco_nearest_cluster {near kinds {reach ""}} {
    lassign [eco_centre $near] x y
    set free [dict create]
    set places [dict create]
    foreach inst [$::eco_block getInsts] {
        if {![eco_is_spare $inst] || [string match TIE* [[$inst getMaster] getName]] || ![eco_is_free $inst]} {
            continue
        }
        set cluster [eco_cluster_of $inst]
        dict lappend free $cluster [[$inst getMaster] getName]
        dict lappend places $cluster [$inst getLocation]
    }
    set best ""
    dict for {cluster masters} $free {
        set missing 0
        foreach kind $kinds {
            if {[dict exists $::eco_kind_map $kind]} {
                set kind [dict get $::eco_kind_map $kind]
            }
            set index [lsearch -exact $masters $kind]
            if {$index < 0} {
                set missing 1
                break
            }
            set masters [lreplace $masters $index $index]
        }
        if {$missing} {
            continue
        }
        set cluster_x 0
        set cluster_y 0
        foreach place [dict get $places $cluster] {
            incr cluster_x [lindex $place 0]
            incr cluster_y [lindex $place 1]
        }
        set count [llength [dict get $places $cluster]]
        set distance [expr {hypot($cluster_x / $count - $x, $cluster_y / $count - $y)}]
        if {$reach ne "" && $distance > $reach * $::eco_unit} {
            continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cluster]
        }
    }
    if {$best eq "" && $reach ne ""} {
        puts "eco: no cluster within $reach um holds all [llength $kinds] cells, each takes the nearest spare"
        return ""
    }
    if {$best eq ""} {
        error "eco: no cluster holds $kinds"
    }
    puts [format "eco: cluster %s, %.1f um from the patch's pins" [lindex $best 1] \
        [expr {[lindex $best 0] / double($::eco_unit)}]]
    return [lindex $best 1]
}

# Flops of the patch are synthesized as DFFHQN and take a spare scan flop
set ::eco_kind_map {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

# The patch cell NAME of kind MASTER takes a free spare of that kind near the
# instances NEAR, and its pins move from the spare's ties to the given nets.
proc eco_cell {master_name name connections near} {
    if {[dict exists $::eco_kind_map $master_name]} {
        set master_name [dict get $::eco_kind_map $master_name]
    }
    set inst [eco_free_spare $master_name $near]
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        if {[string match SDFH* $master_name] && $pin in {CLK SE SI}} {
            continue
        }
        eco_connect $inst $pin $net
    }
    $inst setDoNotTouch 1
    lappend ::eco_used $inst
    set ::eco_alias($name) [$inst getName]
    lassign [$inst getLocation] x y
    puts [format "eco: %-28s %-22s -> %-30s at %.2f %.2f" $name $master_name [$inst getName] \
        [expr {double($x) / $::eco_unit}] [expr {double($y) / $::eco_unit}]]
    return $inst
}

# A constant input takes the nearest spare tie of its kind
proc eco_tie_net {level near} {
    set master [expr {$level ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    lassign [eco_centre $near] x y
    set best ""
    foreach inst [$::eco_block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![eco_is_spare $inst]} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "eco: no spare $master"
    }
    set net [[eco_output [lindex $best 1]] getNet]
    eco_touch $net
    return $net
}

# ----------------------------------------------------------------------------
# Connections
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

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    eco_touch $old
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    set net_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_keep
    eco_touch $net
    $inst setDoNotTouch $keep
}

# The register's D pin leaves its old cone, which stays placed
proc eco_reconnect_d {register net} {
    set inst [eco_inst $register]
    set old [[$inst findITerm D] getNet]
    eco_connect $inst D $net
    if {$old ne "NULL"} {
        lappend ::eco_orphans [$old getName]
    }
}

# Replaced logic stays placed. A net that drives nothing any more is
# removed, so the gate ahead of it is left with its output open.
proc eco_open_outputs {} {
    foreach name $::eco_orphans {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            puts "eco: output of [[$iterm getInst] getName] left open"
            lappend ::eco_opened [[$iterm getInst] getName]
            set inst [$iterm getInst]
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $keep
        }
        set ::eco_touched [lsearch -all -inline -exact -not $::eco_touched $net]
        lappend ::eco_removed_nets $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
    }
}
set ::eco_removed_nets {}

# ----------------------------------------------------------------------------
# Drive
# ----------------------------------------------------------------------------
# A spare at small drive, or a flop's QN, cannot drive a net that runs far
# to the spares of a patch. Where a touched net reaches a spare more than
# 40 um from its driver, the free spare BUFx4 nearest the driver takes every
# spare load more than 10 um away; the base's own loads stay where they are.

proc eco_manhattan {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::eco_unit}]
}

proc eco_repair_drive {} {
    set buffered 0
    foreach net $::eco_touched {
        if {[$net isDoNotTouch]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set far {}
        set farthest 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![eco_is_spare [$iterm getInst]]} {
                continue
            }
            set distance [eco_manhattan $driver [$iterm getInst]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > 10.0} {
                lappend far $iterm
            }
        }
        if {$farthest <= 40.0} {
            continue
        }
        set buffer [eco_free_spare BUFx4_ASAP7_75t_R [list [$driver getName]]]
        set driven [eco_net "[$net getName]_eco_drive"]
        eco_connect $buffer A $net
        eco_connect $buffer Y $driven
        foreach iterm $far {
            eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $driven
        }
        lappend ::eco_used $buffer
        $buffer setDoNotTouch 1
        puts [format "eco: %s drives %.0f um: %s takes %d loads" [$net getName] $farthest \
            [$buffer getName] [llength $far]]
        incr buffered
    }
    return $buffered
}

# ----------------------------------------------------------------------------
# Patch output
# ----------------------------------------------------------------------------
# The touched nets lose their wires; every other wire, the fill and every
# cell stay as they are. The database, the patched DEF and the net list go
# to the held routing stage.

proc eco_save {} {
    eco_open_outputs
    set buffered [eco_repair_drive]
    set listing [open $::env(RESULTS_DIR)/eco_nets.txt w]
    foreach net $::eco_touched {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            error "eco: [$net getName] is a [$net getSigType] net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $listing [$net getName]
    }
    close $listing
    set listing [open $::env(RESULTS_DIR)/eco_removed.txt w]
    foreach name $::eco_removed_nets {
        puts $listing $name
    }
    close $listing

    # Touched nets of the stage and of the revision so far. The revision's
    # count is what the sign-off counts as nets routed again against the base.
    set names [concat [lmap net $::eco_touched {$net getName}] $::eco_removed_nets]
    set listing [open $::env(RESULTS_DIR)/eco_touched.txt w]
    puts -nonewline $listing [join [lmap name $names {string cat $name \n}] ""]
    close $listing
    if {[info exists ::env(ECO_PREVIOUS)]} {
        set previous [open $::env(ECO_PREVIOUS)]
        lappend names {*}[split [string trim [read $previous]] \n]
        close $previous
    }
    set names [lsort -unique $names]
    set listing [open $::env(RESULTS_DIR)/eco_revision.txt w]
    puts -nonewline $listing [join [lmap name $names {string cat $name \n}] ""]
    close $listing
    set listing [open $::env(RESULTS_DIR)/eco_revision_count.txt w]
    puts $listing [llength $names]
    close $listing
    set listing [open $::env(RESULTS_DIR)/eco_spares.txt w]
    foreach name [lsort [array names ::eco_alias]] {
        set inst [$::eco_block findInst $::eco_alias($name)]
        lassign [$inst getLocation] x y
        puts $listing [format "%-34s %-34s %-22s %8.2f %8.2f" $name [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $::eco_unit}] [expr {double($y) / $::eco_unit}]]
    }
    close $listing
    write_db $::env(RESULTS_DIR)/6_1_patch.odb
    write_def $::env(RESULTS_DIR)/6_1_patch.def
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
    puts "eco: [llength $::eco_used] spares used ($buffered for drive), [llength $::eco_touched] nets to route,\
        [llength $::eco_removed_nets] nets removed, [llength $::eco_opened] outputs left open,\
        [llength $names] nets touched by the revision"
}

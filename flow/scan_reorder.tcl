# ============================================================================
# scan_reorder.tcl: scan chains reordered along the clock leaves
# ============================================================================
# The chains were stitched by location before the tree existed. Here each
# clock's flops are pooled and put on a short route that stays on a clock
# leaf, or steps to a flop whose clock comes no later, wherever it can. The
# route is cut again into as many chains of the same lengths on the same
# ports, and the chain list is written anew for the shift simulation.

# The flow sources this file inside a proc, and the procs below share these.
global scan_place scan_x scan_y scan_leaf scan_arrival scan_clock_path scan_spread scan_unit
global scan_late_weight scan_late_allowed scan_derate scan_leaf_change scan_cell scan_window scan_passes

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# A step from one flop to the next costs its length in um, plus the weight
# for each ps by which the capture clock may arrive later than the launch
# clock beyond the allowance, since such a step needs hold buffers, plus a
# little for a change of leaf. Below the branch point of the two clock paths
# the derates part early launch from late capture, which the spread adds to
# the arrivals' difference.

set scan_late_weight  2.0
set scan_late_allowed 6.0
set scan_derate       0.055
set scan_leaf_change  0.5
set scan_cell         20.0
set scan_window       16
set scan_passes       3

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Flop names are read as plain strings, since they hold escaped brackets.
# Only scan flops are taken. The reset synchronizer stages stay plain flops,
# so none of them can end a chain.

set scan_chains {}
set listing [open $::env(SCAN_STITCHED_FILE) r]
while {[gets $listing line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+inverted\s+[01]$} $line -> index clock scan_in scan_out]} {
        lappend scan_chains [dict create index $index clock $clock scan_in $scan_in scan_out $scan_out flops {}]
        continue
    }
    if {![llength $scan_chains] || [regexp {\s} $line]} {
        error "scan: cannot read '$line' in $::env(SCAN_STITCHED_FILE)"
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "scan: $line is no scan flop of the design"
    }
    set last [expr {[llength $scan_chains] - 1}]
    set chain [lindex $scan_chains $last]
    dict lappend chain flops $inst
    lset scan_chains $last $chain
}
close $listing

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The input pin of a one-input, one-output combinational cell, else empty
proc scan_buffer_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return ""
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
        return ""
    }
    return [lindex $inputs 0]
}

# A non-inverting buffer, by its Liberty function
proc scan_is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}
}

proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_center {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Flops, leaves and clock arrivals
# ----------------------------------------------------------------------------

foreach chain $scan_chains {
    foreach inst [dict get $chain flops] {
        set name [$inst getName]
        set scan_place($name) [scan_center $inst]
        set scan_x($name) [expr {[lindex $scan_place($name) 0] / double($unit)}]
        set scan_y($name) [expr {[lindex $scan_place($name) 1] / double($unit)}]
        set scan_leaf($name) [[$inst findITerm CLK] getNet]
        set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
        set scan_arrival($name) [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
    }
}

# Clock path of a leaf from the port, as {driver arrival} pairs
proc scan_clock_path {net} {
    set path {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set arrival [get_property [sta::db_to_sta_pin $driver] arrival_min_rise]
        if {![string is double -strict $arrival]} {
            set arrival 0.0
        }
        set path [linsert $path 0 [list [$inst getName] $arrival]]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [scan_buffer_input $inst]
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

foreach {name leaf} [array get scan_leaf] {
    if {![info exists scan_clock_path($leaf)]} {
        set scan_clock_path($leaf) [scan_clock_path $leaf]
        if {![llength $scan_clock_path($leaf)]} {
            error "scan: no clock path to $name"
        }
    }
}

# ----------------------------------------------------------------------------
# Stitched order, for the figures
# ----------------------------------------------------------------------------

# The flop or port that reaches a scan input through buffers
proc scan_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop [$inst getName]]
        }
        set input [scan_buffer_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
}

# Steps, length in um, leaf changes and later captures of one order
proc scan_figures {pairs} {
    global scan_place scan_leaf scan_arrival scan_unit
    set length 0.0
    set changes 0
    set later 0
    foreach pair $pairs {
        lassign $pair from to
        set length [expr {$length + [scan_distance $scan_place($from) $scan_place($to)] / double($scan_unit)}]
        if {$scan_leaf($from) ne $scan_leaf($to)} {
            incr changes
            if {$scan_arrival($to) > $scan_arrival($from)} {
                incr later
            }
        }
    }
    list [llength $pairs] [format %.0f $length] $changes $later
}

# Scan inputs with a hold slack below 0, 5, 10 and 20 ps, and the worst slack
proc scan_hold_slacks {insts} {
    set counts {0 0 0 0}
    set worst 1e9
    foreach inst $insts {
        set slack [get_property [sta::db_to_sta_pin [$inst findITerm SI]] slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        set bin 0
        foreach limit {0 5 10 20} {
            if {$slack < $limit} {
                lset counts $bin [expr {[lindex $counts $bin] + 1}]
            }
            incr bin
        }
        set worst [expr {min($worst, $slack)}]
    }
    list {*}$counts [format %.1f $worst]
}

set scan_unit $unit
set all_flops {}
set stitched {}
foreach chain $scan_chains {
    foreach inst [dict get $chain flops] {
        lappend all_flops $inst
        set source [scan_source [[$inst findITerm SI] getNet]]
        if {[lindex $source 0] eq "flop"} {
            lappend stitched [list [lindex $source 1] [$inst getName]]
        }
    }
}
lassign [scan_figures $stitched] steps length changes later
puts "scan: as stitched, $steps steps, $length um, $changes leaf changes, $later to a later clock"
lassign [scan_hold_slacks $all_flops] below_0 below_5 below_10 below_20 worst
puts "scan: as stitched, scan-in hold slack below 0/5/10/20 ps: $below_0/$below_5/$below_10/$below_20, worst $worst ps"

# ----------------------------------------------------------------------------
# Flop order
# ----------------------------------------------------------------------------

proc scan_hilbert {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_spread {from to} {
    global scan_clock_path scan_spread scan_derate
    if {![info exists scan_spread($from,$to)]} {
        set common 0.0
        foreach node $scan_clock_path($from) other $scan_clock_path($to) {
            if {$node eq "" || [lindex $node 0] ne [lindex $other 0]} {
                break
            }
            set common [lindex $node 1]
        }
        set spread [expr {$scan_derate * (max(0.0, [lindex $scan_clock_path($from) end 1] - $common)
                                          + max(0.0, [lindex $scan_clock_path($to) end 1] - $common))}]
        set scan_spread($from,$to) $spread
        set scan_spread($to,$from) $spread
    }
    return $scan_spread($from,$to)
}

proc scan_step_cost {from to} {
    global scan_x scan_y scan_arrival scan_leaf scan_late_weight scan_late_allowed scan_leaf_change
    set late [expr {$scan_arrival($to) - $scan_arrival($from) - $scan_late_allowed
                    + ($scan_leaf($from) eq $scan_leaf($to) ? 0 : [scan_spread $scan_leaf($from) $scan_leaf($to)])}]
    expr {abs($scan_x($to) - $scan_x($from)) + abs($scan_y($to) - $scan_y($from))
          + ($late > 0 ? $scan_late_weight * $late : 0)
          + ($scan_leaf($from) eq $scan_leaf($to) ? 0 : $scan_leaf_change)}
}

# Cells of a grid along a Hilbert curve, which fits a die of 2:1 lying on its
# long side. In each cell the route takes the cheapest step from where it
# stands, then reverses short stretches wherever that makes it cheaper.
proc scan_route {names} {
    global scan_x scan_y scan_cell scan_window scan_passes
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    set side 1
    while {$side * $scan_cell * $unit < max([$box dx], [$box dy])} {
        set side [expr {$side * 2}]
    }
    set cells {}
    foreach name $names {
        set cell_x [expr {int(($scan_x($name) - [$box xMin] / double($unit)) / $scan_cell)}]
        set cell_y [expr {int(($scan_y($name) - [$box yMin] / double($unit)) / $scan_cell)}]
        dict lappend cells [scan_hilbert $side $cell_x $cell_y] $name
    }

    set route {}
    set here ""
    foreach key [lsort -integer [dict keys $cells]] {
        set left [dict get $cells $key]
        if {$here eq ""} {
            set left [lassign $left here]
            lappend route $here
        }
        while {[llength $left]} {
            set best 0
            set best_cost ""
            set position 0
            foreach name $left {
                set cost [scan_step_cost $here $name]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best $position
                    set best_cost $cost
                }
                incr position
            }
            set here [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend route $here
        }
    }

    set count [llength $route]
    for {set pass 0} {$pass < $scan_passes} {incr pass} {
        set gained 0.0
        for {set i 0} {$i < $count - 2} {incr i} {
            set before [lindex $route $i]
            set first [lindex $route [expr {$i + 1}]]
            set entry [scan_step_cost $before $first]
            set forward 0.0
            set backward 0.0
            set last [expr {min($count - 1, $i + $scan_window)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set inner [lindex $route [expr {$j - 1}]]
                set end [lindex $route $j]
                set forward [expr {$forward + [scan_step_cost $inner $end]}]
                set backward [expr {$backward + [scan_step_cost $end $inner]}]
                set old [expr {$entry + $forward}]
                set new [expr {[scan_step_cost $before $end] + $backward}]
                if {$j + 1 < $count} {
                    set after [lindex $route [expr {$j + 1}]]
                    set old [expr {$old + [scan_step_cost $end $after]}]
                    set new [expr {$new + [scan_step_cost $first $after]}]
                }
                if {$new < $old - 1e-6} {
                    set route [lreplace $route [expr {$i + 1}] $j \
                        {*}[lreverse [lrange $route [expr {$i + 1}] $j]]]
                    set gained [expr {$gained + $old - $new}]
                    break
                }
            }
        }
        if {$gained < 1.0} {
            break
        }
    }
    return $route
}

# ----------------------------------------------------------------------------
# New chains, clock by clock
# ----------------------------------------------------------------------------

set reordered {}
foreach clock [lsort -unique [lmap chain $scan_chains {dict get $chain clock}]] {
    set own [lsearch -all -inline -index 3 [lmap chain $scan_chains {
        list [dict get $chain index] [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain clock]
    }] $clock]
    set names {}
    foreach chain $scan_chains {
        if {[dict get $chain clock] eq $clock} {
            lappend names {*}[lmap inst [dict get $chain flops] {$inst getName}]
        }
    }
    set order [scan_route $names]

    # cut into pieces as long as before, each given the ports nearest its ends
    set total [llength $order]
    set parts [llength $own]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend pieces [lrange $order [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
    }
    set pairs {}
    for {set part 0} {$part < $parts} {incr part} {
        set piece [lindex $pieces $part]
        foreach chain $own {
            lassign $chain index scan_in scan_out
            set cost [expr {[scan_distance [scan_port_center $block $scan_in] $scan_place([lindex $piece 0])]
                            + [scan_distance $scan_place([lindex $piece end]) [scan_port_center $block $scan_out]]}]
            lappend pairs [list $cost $part $index]
        }
    }
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair cost part index
        if {[dict exists $taken part$part] || [dict exists $taken index$index]} {
            continue
        }
        dict set taken part$part 1
        dict set taken index$index 1
        set chain [lindex $own [lsearch -index 0 $own $index]]
        lappend reordered [list $index $clock [lindex $chain 1] [lindex $chain 2] [lindex $pieces $part]]
    }
    puts "scan: $clock, [llength $own] chains of\
        [tcl::mathfunc::min {*}[lmap piece $pieces {llength $piece}]] to\
        [tcl::mathfunc::max {*}[lmap piece $pieces {llength $piece}]] flops"
}
set reordered [lsort -integer -index 0 $reordered]

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------
# Input and output port buffers stay: the head is the net past the buffers
# behind scan_in, and the tail is the buffer nearest the flop on the way to
# scan_out. Only non-inverting buffers are passed, since a chain's inversion
# is counted in flops alone. Old scan wiring left without loads is taken out
# afterwards.

set heads {}
set tails {}
foreach chain $reordered {
    lassign $chain index clock scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            break
        }
        set inst [[lindex $sinks 0] getInst]
        if {![scan_is_buffer $inst] || [[scan_output $inst] getNet] eq "NULL"} {
            break
        }
        set net [[scan_output $inst] getNet]
    }
    dict set heads $index $net

    set port [$block findBTerm $scan_out]
    set tail [list port $port]
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "" || [llength [scan_sinks $net]] + [llength [$net getBTerms]] != 1} {
            break
        }
        if {![scan_is_buffer [$driver getInst]]} {
            break
        }
        set input [scan_buffer_input [$driver getInst]]
        set tail [list buffer $input]
        set net [$input getNet]
    }
    dict set tails $index $tail
}

set loose {}
foreach inst $all_flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend loose [[$si getNet] getName]
        $si disconnect
    }
}

set written [open $::env(SCAN_CHAINS_FILE) w]
set pairs {}
foreach chain $reordered {
    lassign $chain index clock scan_in scan_out flops
    set from [dict get $heads $index]
    set previous ""
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $from
        set from [[$inst findITerm QN] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "${name}_scan_q"]
            [$inst findITerm QN] connect $from
        }
        if {$previous ne ""} {
            lappend pairs [list $previous $name]
        }
        set previous $name
    }

    lassign [dict get $tails $index] kind term
    if {$kind eq "port"} {
        if {[$term getNet] ne "NULL"} {
            lappend loose [[$term getNet] getName]
            $term disconnect
        }
        $term connect $from
    } else {
        lappend loose [[$term getNet] getName]
        $term disconnect
        $term connect $from
    }

    puts $written "chain $index $clock $scan_in $scan_out inverted [expr {[llength $flops] % 2}]"
    foreach name $flops {
        puts $written $name
    }
}
close $written

# ----------------------------------------------------------------------------
# Old scan wiring
# ----------------------------------------------------------------------------

set removed 0
set unloaded {}
while {[llength $loose]} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [scan_sinks $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set input [scan_buffer_input $inst]
    if {$input eq ""} {
        lappend unloaded $name
        continue
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
        lappend loose [$upstream getName]
    }
}
puts "scan: $removed buffers of the old scan wiring removed"
if {[llength $unloaded]} {
    error "scan: nets left without loads: [lrange [lsort -unique $unloaded] 0 9]"
}

estimate_parasitics -placement
lassign [scan_figures $pairs] steps length changes later
puts "scan: reordered, $steps steps, $length um, $changes leaf changes, $later to a later clock"
lassign [scan_hold_slacks $all_flops] below_0 below_5 below_10 below_20 worst
puts "scan: reordered, scan-in hold slack below 0/5/10/20 ps: $below_0/$below_5/$below_10/$below_20, worst $worst ps"

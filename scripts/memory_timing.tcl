# ============================================================================
# memory_timing.tcl: gated memory clocks, hold and read paths
# ============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Inputs of each memory clock pin, as the memory views relate them
set clock_inputs {
    fakeregfile_32x46 {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in* wmask_in*}}
    fakeram7_64x256   {clk {ce_in we_in addr_in* wd_in*}}
}
set read_pins {fakeregfile_32x46 rclk fakeram7_64x256 clk}

# ----------------------------------------------------------------------------
# Clock paths from the timer's reports
# ----------------------------------------------------------------------------

# {launch capture crpr}: each clock path a list of {pin arrival}, from the
# clock source to the launching or capturing clock pin, arrivals in ps.
proc clock_paths {end start_pin} {
    sta::set_report_path_format full_clock_expanded
    with_output_to_variable text [list sta::report_path_end $end]
    set launch {}
    set capture {}
    set crpr 0.0
    set section launch
    set in_clock 1
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            set section capture
            set in_clock 1
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism} $line -> value]} {
            set crpr $value
            continue
        }
        if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
            continue
        }
        if {!$in_clock} {
            continue
        }
        if {$section eq "launch"} {
            if {$pin eq $start_pin} {
                set in_clock 0
                continue
            }
            lappend launch [list $pin $time]
        } else {
            lappend capture [list $pin $time]
        }
    }
    list $launch $capture $crpr
}

# Length in um of the routed wire of net between two of its pins, the
# shortest way through the net's own segments and vias.
proc route_length {net_name from_pin to_pin} {
    global route_cache
    set key "$net_name $from_pin $to_pin"
    if {[info exists route_cache($key)]} {
        return $route_cache($key)
    }
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set net [sta::sta_to_db_net [get_nets $net_name]]
    if {$net eq "NULL" || $net eq ""} {
        error "net $net_name not in the layout"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        error "net $net_name has no routed wire"
    }

    # segments and vias, as edges between {x y layer} nodes
    global decoder
    if {![info exists decoder]} {
        set decoder [odb::dbWireDecoder]
    }
    $decoder begin $wire
    set edges {}
    set nodes {}
    set previous {}
    set layer {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set previous {}
                if {$op == $odb::dbWireDecoder_JUNCTION} {
                    lassign [$decoder getPoint] x y
                    set previous [list $x $y $layer]
                }
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                set node [list $x $y $layer]
                dict set nodes $node 1
                if {$previous ne "" && $previous ne $node} {
                    lappend edges [list $previous $node]
                }
                set previous $node
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set layer [[$decoder getLayer] getName]
                if {$previous ne ""} {
                    lassign $previous x y
                    set node [list $x $y $layer]
                    dict set nodes $node 1
                    lappend edges [list $previous $node]
                    set previous $node
                }
            }
    }

    # A path that starts on another path's segment joins it there, so every
    # segment is split at the nodes that lie on it.
    set on_line {}
    foreach node [dict keys $nodes] {
        lassign $node x y layer
        dict lappend on_line "x $x $layer" $y
        dict lappend on_line "y $y $layer" $x
    }
    set graph {}
    foreach edge $edges {
        lassign $edge a b
        lassign $a ax ay layer
        lassign $b bx by
        if {$ax == $bx && $ay != $by} {
            set cuts [lsort -integer -unique [lmap v [dict get $on_line "x $ax $layer"] {
                expr {$v >= min($ay, $by) && $v <= max($ay, $by) ? $v : [continue]} }]]
            set chain [lmap v $cuts { list $ax $v $layer }]
        } elseif {$ay == $by && $ax != $bx} {
            set cuts [lsort -integer -unique [lmap v [dict get $on_line "y $ay $layer"] {
                expr {$v >= min($ax, $bx) && $v <= max($ax, $bx) ? $v : [continue]} }]]
            set chain [lmap v $cuts { list $v $ay $layer }]
        } else {
            set chain [list $a $b]
        }
        foreach u [lrange $chain 0 end-1] v [lrange $chain 1 end] {
            set length [expr {abs([lindex $u 0] - [lindex $v 0]) + abs([lindex $u 1] - [lindex $v 1])}]
            dict lappend graph $u [list $v $length]
            dict lappend graph $v [list $u $length]
        }
    }

    # Pins join the wire where it lands on their shapes, or else at the
    # nearest node, with the gap counted.
    set ends {}
    foreach pin [list $from_pin $to_pin] {
        set object [get_pins -quiet $pin]
        if {$object ne ""} {
            set term [[sta::sta_to_db_inst [$object instance]] findITerm [get_property $object lib_pin_name]]
        } else {
            set term [[ord::get_db_block] findBTerm $pin]
        }
        if {$term eq "NULL" || $term eq ""} {
            error "pin $pin not in the layout"
        }
        set box [$term getBBox]
        set found {}
        set nearest {}
        foreach node [dict keys $graph] {
            lassign $node x y
            set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
            if {$gap == 0} {
                lappend found [list $node 0]
            } elseif {$nearest eq "" || $gap < [lindex $nearest 1]} {
                set nearest [list $node $gap]
            }
        }
        if {![llength $found]} {
            if {$nearest eq ""} {
                error "net $net_name has no wire near $pin"
            }
            set found [list $nearest]
        }
        lappend ends $found
    }

    # shortest way from the first pin
    lassign $ends sources targets
    set distance {}
    set open {}
    foreach item $sources {
        lassign $item node gap
        dict set distance $node $gap
        lappend open [list $gap $node]
    }
    set done {}
    while {[llength $open]} {
        set open [lsort -real -index 0 $open]
        lassign [lindex $open 0] cost node
        set open [lrange $open 1 end]
        if {[dict exists $done $node]} {
            continue
        }
        dict set done $node 1
        foreach next [dict get $graph $node] {
            lassign $next other length
            set total [expr {$cost + $length}]
            if {![dict exists $distance $other] || $total < [dict get $distance $other]} {
                dict set distance $other $total
                lappend open [list $total $other]
            }
        }
    }
    set best {}
    foreach item $targets {
        lassign $item node gap
        if {[dict exists $distance $node]} {
            set total [expr {[dict get $distance $node] + $gap}]
            if {$best eq "" || $total < $best} {
                set best $total
            }
        }
    }
    if {$best eq ""} {
        error "net $net_name: no routed way from $from_pin to $to_pin"
    }
    set route_cache($key) [expr {double($best) / $unit}]
    return $route_cache($key)
}

# {um ps cells} of a clock path after the pin common: each step of the
# report is a cell output, reached over the net of the step before.
proc pin_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

proc unshared {path common} {
    set index [lsearch -exact -index 0 $path $common]
    set tail [lrange $path $index end]
    set delay [expr {[lindex $tail end 1] - [lindex $tail 0 1]}]
    set cells [expr {[llength $tail] - 2}]
    if {!$::routed} {
        return [list {} $delay $cells]
    }
    set length 0.0
    foreach step [lrange $tail 0 end-1] next [lrange $tail 1 end] {
        set driver [lindex $step 0]
        set net [get_nets -of_objects [pin_object $driver]]
        set target [lindex $next 0]
        set target_cell [get_full_name [[get_pins $target] instance]]
        set sinks {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_full_name [$pin instance]] eq $target_cell && [get_property $pin direction] eq "input"} {
                lappend sinks [get_full_name $pin]
            }
        }
        if {[llength $sinks] != 1} {
            error "cannot follow the clock from $driver to $target"
        }
        if {[catch {route_length [get_full_name $net] $driver [lindex $sinks 0]} step_length]} {
            lappend ::route_failures $step_length
            return [list {} $delay $cells]
        }
        set length [expr {$length + $step_length}]
    }
    list $length $delay $cells
}

# {common crpr memory_side register_side}, each side {um ps cells}
proc clock_split {end memory_side} {
    set start [get_property $end startpoint]
    lassign [clock_paths $end [get_full_name $start]] launch capture crpr
    if {![llength $launch] || ![llength $capture]} {
        error "no clock path on [get_full_name $start] -> [get_full_name [get_property $end endpoint]]"
    }
    set common {}
    foreach a $launch b $capture {
        if {[lindex $a 0] ne [lindex $b 0]} {
            break
        }
        set common [lindex $a 0]
    }
    if {$common eq ""} {
        error "clock paths of [get_full_name $start] share no pin"
    }
    set launch_side [unshared $launch $common]
    set capture_side [unshared $capture $common]
    if {$memory_side eq "launch"} {
        return [list $common $crpr $launch_side $capture_side]
    }
    list $common $crpr $capture_side $launch_side
}

# latest or earliest rise at a pin in one scene, ps
proc arrival {pin scene min_max} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        error "no core_clk arrival at [get_full_name $pin] in $scene"
    }
    expr {$min_max eq "min" ? $early : $late}
}

# ----------------------------------------------------------------------------
# Views, layout and constraints
# ----------------------------------------------------------------------------

proc load {} {
    set design [need MEMORY_DESIGN]
    define_corners slow fast
    foreach lef [need MEMORY_LEFS] {
        read_lef [need_file $lef]
    }
    foreach lib [need MEMORY_LIBS_SLOW] {
        read_liberty -corner slow [need_file $lib]
    }
    foreach lib [need MEMORY_LIBS_FAST] {
        read_liberty -corner fast [need_file $lib]
    }
    set ::routed 0
    switch -glob -- $design {
        *.def -
        *.def.gz {
            read_def [need_file $design]
            set ::routed 1
        }
        *.v -
        *.v.gz {
            read_verilog [need_file $design]
            link_design [need MEMORY_TOP]
        }
        default { error "unknown design file $design" }
    }

    # One RC set serves both corners unless each has its own file.
    set spef_slow [env_or MEMORY_SPEF_SLOW ""]
    set spef_fast [env_or MEMORY_SPEF_FAST $spef_slow]
    set spef_read {}
    if {$spef_slow eq "" && $::routed} {
        error "MEMORY_SPEF_SLOW is not set"
    }
    if {$spef_slow ne ""} {
        if {$spef_slow eq $spef_fast} {
            set spef_read [list [list read_spef [need_file $spef_slow]]]
        } else {
            set spef_read [list [list read_spef -corner slow [need_file $spef_slow]] \
                               [list read_spef -corner fast [need_file $spef_fast]]]
        }
    }
    foreach command $spef_read {
        {*}$command
    }
    set ::clock_tree_built 1
    read_sdc [need_file [env_or MEMORY_SDC flow/constraints/gsu_func.sdc]]
    # The port budgets ask for clock arrivals, after which the timer keeps the
    # nets' reduced models, so the parasitics are read once more.
    foreach command $spef_read {
        {*}$command
    }
    set_propagated_clock [all_clocks]
    puts "design $design, parasitics [join [lmap c $spef_read { lindex $c end }] {, }]"
}

# ----------------------------------------------------------------------------
# Memories and their gates
# ----------------------------------------------------------------------------

# The gate of a memory clock pin is the clock gate that drives it through
# buffers alone.
proc gate_of {pin} {
    set here $pin
    for {set step 0} {$step < 8} {incr step} {
        set net [get_nets -quiet -of_objects $here]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $cell]
        }
        if {![string match BUF* $master]} {
            break
        }
        set here [get_pins [get_full_name $cell]/A]
    }
    error "no clock gate drives [get_full_name $pin] through buffers"
}

proc memories {} {
    set found {}
    foreach {master counts} [list fakeregfile_32x46 [env_or MEMORY_BANKS 16] fakeram7_64x256 [env_or MEMORY_QUEUES 4]] {
        set cells [lsort -dictionary [lmap c [get_cells -quiet -hierarchical -filter "ref_name == $master"] { get_full_name $c }]]
        if {[llength $cells] != $counts} {
            error "[llength $cells] instances of $master found, $counts expected"
        }
        foreach cell $cells {
            lappend found [list $cell $master]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

proc worst_end {args} {
    set ends [find_timing_paths {*}$args -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    foreach end $ends {
        if {[$end is_unconstrained]} {
            continue
        }
        lappend kept $end
    }
    return $kept
}

proc measure {} {
    global clock_inputs read_pins
    set ::route_failures {}
    load
    set memories [memories]
    set rows_gate {}
    set rows_clock {}
    set rows_hold {}
    set rows_read {}

    foreach memory $memories {
        lassign $memory cell master
        foreach {clock_name patterns} [dict get $clock_inputs $master] {
            set pin [get_pins $cell/$clock_name]
            set gate [gate_of $pin]
            set label $cell/$clock_name

            # gate enable at the slow corner
            set ends [worst_end -path_delay max -scenes slow -to [get_pins $gate/ENA]]
            if {![llength $ends]} {
                error "no enable path to $gate/ENA"
            }
            set end [lindex $ends 0]
            lappend rows_gate [list $label $gate [get_property $end slack] \
                [expr {[$end data_arrival_time] * 1e12}] [expr {[$end data_required_time] * 1e12}] \
                [get_full_name [get_property $end startpoint]]]

            # clock arrivals, slow late and fast early
            lappend rows_clock [list $label \
                [arrival $pin slow max] [arrival [get_pins $gate/CLK] slow max] \
                [arrival $pin fast min] [arrival [get_pins $gate/CLK] fast min]]

            # hold at the inputs of this clock pin, fast corner
            set inputs [get_pins [lmap p $patterns { set x $cell/$p }]]
            if {![llength $inputs]} {
                error "$cell has no inputs of $clock_name"
            }
            set ends [worst_end -path_delay min -scenes fast -to $inputs]
            if {![llength $ends]} {
                error "no hold path to the inputs of $label"
            }
            set end [lindex $ends 0]
            set split [clock_split $end capture]
            lappend rows_hold [list $label [get_full_name [get_property $end endpoint]] [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] {*}$split]

            # read path from this clock pin, slow corner
            if {$clock_name ne [dict get $read_pins $master]} {
                continue
            }
            set ends [worst_end -path_delay max -scenes slow -from $pin]
            set end {}
            foreach candidate $ends {
                if {![[get_property $candidate endpoint] is_top_level_port]} {
                    set end $candidate
                    break
                }
            }
            if {$end eq ""} {
                error "no read path from $label to a register"
            }
            set split [clock_split $end launch]
            lappend rows_read [list $label [get_full_name [get_property $end endpoint]] [get_property $end slack] {*}$split]
        }
    }
    report $rows_gate $rows_clock $rows_hold $rows_read
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc side_text {side} {
    lassign $side length delay cells
    set length [expr {$length eq "" ? "-" : [format %.1f $length]}]
    format "%7s %6.1f %3d" $length $delay $cells
}

proc column_min {rows index} {
    tcl::mathfunc::min {*}[lmap row $rows { lindex $row $index }]
}

proc column_max {rows index args} {
    set values [lsearch -all -inline -not -exact [lmap row $rows { lindex $row $index {*}$args }] {}]
    if {![llength $values]} {
        return 0.0
    }
    tcl::mathfunc::max {*}$values
}

proc report {rows_gate rows_clock rows_hold rows_read} {
    puts ""
    puts "Gate enable setup at ENA, slow corner, ps"
    puts [format "%-26s %-30s %8s %9s %9s  %s" "memory pin" gate slack arrival required startpoint]
    foreach row $rows_gate {
        lassign $row label gate slack arrival required start
        puts [format "%-26s %-30s %8.1f %9.1f %9.1f  %s" $label $gate $slack $arrival $required $start]
    }

    puts ""
    puts "Clock arrival at the memory pin and at its gate's CLK, ps (slow latest, fast earliest)"
    puts [format "%-26s %9s %9s %9s %9s %9s %9s" "memory pin" slow_pin slow_gate slow_diff fast_pin fast_gate fast_diff]
    set clock_table {}
    foreach row $rows_clock {
        lassign $row label slow_pin slow_gate fast_pin fast_gate
        set line [list $label $slow_pin $slow_gate [expr {$slow_pin - $slow_gate}] $fast_pin $fast_gate [expr {$fast_pin - $fast_gate}]]
        lappend clock_table $line
        puts [format "%-26s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$line]
    }

    puts ""
    puts "Hold at the memory inputs, fast corner: worst path per clock pin, clock after the common point (um ps cells)"
    puts [format "%-26s %8s %7s %-22s %-22s %-28s  %s" "memory pin" slack crpr "memory side" "register side" "common point" "worst input <- startpoint"]
    foreach row $rows_hold {
        lassign $row label stop slack start common crpr memory_side register_side
        puts [format "%-26s %8.1f %7.1f %-22s %-22s %-28s  %s <- %s" $label $slack $crpr \
            [side_text $memory_side] [side_text $register_side] $common [lindex [split $stop /] end] $start]
    }

    puts ""
    puts "Read paths, slow corner: worst path per read clock pin, clock after the common point (um ps cells)"
    puts [format "%-26s %8s %7s %-22s %-22s %-28s  %s" "memory pin" slack crpr "memory side" "register side" "common point" endpoint]
    foreach row $rows_read {
        lassign $row label stop slack common crpr memory_side register_side
        puts [format "%-26s %8.1f %7.1f %-22s %-22s %-28s  %s" $label $slack $crpr \
            [side_text $memory_side] [side_text $register_side] $common $stop]
    }

    set routed [expr {$::routed ? 1 : 0}]
    set um {}
    if {$routed} {
        set um [format " unshared um memory %.1f register %.1f," \
            [tcl::mathfunc::max [column_max $rows_hold 6 0] [column_max $rows_read 5 0]] \
            [tcl::mathfunc::max [column_max $rows_hold 7 0] [column_max $rows_read 6 0]]]
    }
    puts ""
    puts [format "summary: gate setup %.1f ps, hold %.1f ps, read %.1f ps, memory pin arrival slow %.1f fast %.1f ps,\
 gate insertion slow %.1f ps,%s unshared ps memory %.1f register %.1f, crpr hold %.1f read %.1f ps" \
        [column_min $rows_gate 2] [column_min $rows_hold 2] [column_min $rows_read 2] \
        [column_max $clock_table 1] [column_min $clock_table 4] [column_max $clock_table 3] $um \
        [tcl::mathfunc::max [column_max $rows_hold 6 1] [column_max $rows_read 5 1]] \
        [tcl::mathfunc::max [column_max $rows_hold 7 1] [column_max $rows_read 6 1]] \
        [column_min $rows_hold 5] [column_min $rows_read 4]]
    puts "summary rows: [llength $rows_gate] gates, [llength $rows_hold] hold, [llength $rows_read] read"
    if {[llength $::route_failures]} {
        puts "wire length not found on [llength $::route_failures] clock paths, shown as -:"
        foreach failure [lsort -unique $::route_failures] {
            puts "  $failure"
        }
    }
}

if {[catch {measure} message]} {
    puts "memory_timing: FAIL, cannot run: $message"
    exit 2
}
exit 0

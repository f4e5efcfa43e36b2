# ============================================================================
# clock_tree.tcl: insertion delay and skew at one corner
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

proc measure {} {
    set corner [env_or CLOCK_CORNER slow]
    set limits [env_or CLOCK_LIMITS_PS "core_clk 350 axil_clk 420"]
    set skew_limit [env_or CLOCK_SKEW_PS 80]
    set design [need CLOCK_DESIGN]

    # design and views
    foreach lef [need CLOCK_LEFS] {
        read_lef [need_file $lef]
    }
    foreach lib [need CLOCK_LIBS] {
        read_liberty [need_file $lib]
    }
    switch -glob -- $design {
        *.odb   { read_db [need_file $design] }
        *.def   -
        *.def.gz { read_def [need_file $design] }
        *.v     -
        *.v.gz  {
            read_verilog [need_file $design]
            link_design [need CLOCK_TOP]
        }
        default { error "unknown design file $design" }
    }
    set spef [env_or CLOCK_SPEF ""]
    if {$spef ne ""} {
        read_spef [need_file $spef]
    } else {
        puts "note: no parasitics, wire delays estimated as zero"
    }
    read_sdc [need_file [need CLOCK_SDC]]
    set_propagated_clock [all_clocks]
    set_cmd_units -time ns

    # arrivals at register and macro clock pins, grouped by clock
    set sinks [all_registers -clock_pins]
    if {[llength $sinks] == 0} {
        error "no register clock pin"
    }
    array set seen {}
    foreach pin $sinks {
        set seen([get_full_name $pin]) 1
    }

    # Every memory clock pin is a sink, behind its gate or not. A macro with
    # two clock pins can appear in the register list with one of them only.
    set macro_pins {}
    foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
        foreach name {clk rclk wclk} {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {$pin ne ""} {
                lappend macro_pins $pin
            }
        }
    }
    set expected [env_or CLOCK_MACRO_PINS 36]
    if {[llength $macro_pins] != $expected} {
        error "[llength $macro_pins] macro clock pins found, $expected expected"
    }
    foreach pin $macro_pins {
        if {![info exists seen([get_full_name $pin])]} {
            lappend sinks $pin
        }
    }

    array set arrivals {}
    array set macro_arrivals {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            if {[lsearch -exact $macro_pins $pin] >= 0} {
                error "macro clock pin [get_full_name $pin] has no arrival"
            }
            continue
        }
        foreach clock [get_property $pin clocks] {
            lappend arrivals([get_name $clock]) [list [expr {$arrival * 1000.0}] [get_full_name $pin]]
            if {[lsearch -exact $macro_pins $pin] >= 0} {
                lappend macro_arrivals([get_name $clock]) [expr {$arrival * 1000.0}]
            }
        }
    }

    set failed 0
    puts [format "%-10s %-10s %7s %9s %9s %8s %8s  %s" corner clock sinks "min ps" "max ps" "skew ps" "limit" verdict]
    foreach {name limit} $limits {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            error "clock $name is not defined"
        }
        if {![info exists arrivals($name)]} {
            error "clock $name reaches no register"
        }
        set edge [expr {[lindex [$clock waveform] 0] * 1e12}]
        set sorted [lsort -real -index 0 $arrivals($name)]
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        set low [expr {[lindex $first 0] - $edge}]
        set high [expr {[lindex $last 0] - $edge}]
        set skew [expr {$high - $low}]
        set verdict ok
        if {$high > $limit || $skew > $skew_limit} {
            set verdict FAIL
            set failed 1
        }
        puts [format "%-10s %-10s %7d %9.1f %9.1f %8.1f %4d/%-3d  %s" $corner $name \
                  [llength $sorted] $low $high $skew $limit $skew_limit $verdict]
        puts "           earliest [lindex $first 1]"
        puts "           latest   [lindex $last 1]"
        if {[info exists macro_arrivals($name)]} {
            set macro_sorted [lsort -real $macro_arrivals($name)]
            puts [format "           macro pins %d, %.1f to %.1f ps" [llength $macro_sorted] \
                      [expr {[lindex $macro_sorted 0] - $edge}] [expr {[lindex $macro_sorted end] - $edge}]]
        }
    }
    return $failed
}

if {[catch {measure} failed]} {
    puts "clock_tree: FAIL, cannot run: $failed"
    exit 2
}
if {$failed} {
    puts "clock_tree: FAIL"
    exit 1
}
puts "clock_tree: PASS"
exit 0

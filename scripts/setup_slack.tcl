# ============================================================================
# setup_slack.tcl: worst setup slack of a layout, and through listed nets
# ============================================================================
# Environment: SLACK_DESIGN (DEF), SLACK_LEFS, SLACK_LIBS (one corner),
# SLACK_SPEF, SLACK_SDC, and SLACK_NETS (optional: a file of net names, one
# a line). Prints "wns PS END" over every setup end, and with SLACK_NETS
# "through PS END" for the worst path through any listed net, in ps. Any
# missing input, an unknown net or no path ends the run with an error.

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

# The worst of the path ends found, one a path group
proc worst {ends} {
    set found [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$found slack]} {
            set found $end
        }
    }
    return $found
}

proc measure {} {
    foreach lef [need SLACK_LEFS] {
        read_lef [need_file $lef]
    }
    foreach lib [need SLACK_LIBS] {
        read_liberty [need_file $lib]
    }
    read_def [need_file [need SLACK_DESIGN]]
    read_spef [need_file [need SLACK_SPEF]]
    set ::clock_tree_built 1
    read_sdc [need_file [need SLACK_SDC]]
    set_propagated_clock [all_clocks]
    set_cmd_units -time ns

    set ends [find_timing_paths -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        error "no setup path"
    }
    puts [format "wns %.1f %s" [expr {[[worst $ends] slack] * 1e12}] [get_full_name [[[worst $ends] vertex] pin]]]

    if {[info exists ::env(SLACK_NETS)] && $::env(SLACK_NETS) ne ""} {
        set handle [open [need_file $::env(SLACK_NETS)]]
        set names [lsearch -all -inline -not [split [read $handle] "\n"] ""]
        close $handle
        if {[llength $names] == 0} {
            error "$::env(SLACK_NETS) lists no net"
        }
        set nets {}
        foreach name $names {
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                error "no net $name"
            }
            lappend nets $net
        }
        set ends [find_timing_paths -path_delay max -through $nets -group_path_count 1]
        if {[llength $ends] == 0} {
            error "no setup path through the [llength $nets] nets of $::env(SLACK_NETS)"
        }
        set end [worst $ends]
        puts [format "through %.1f %s" [expr {[$end slack] * 1e12}] [get_full_name [[$end vertex] pin]]]
    }
}

if {[catch measure message]} {
    puts "setup_slack: FAIL, cannot run: $message"
    exit 1
}

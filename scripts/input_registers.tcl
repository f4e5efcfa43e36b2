# ============================================================================
# input_registers.tcl: room for an earlier clock at input registers
# ============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc measure {} {
    foreach lef [need INPUT_LEFS] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [need INPUT_LIBS_SLOW] {
        read_liberty -corner slow $lib
    }
    foreach lib [need INPUT_LIBS_FAST] {
        read_liberty -corner fast $lib
    }
    read_def [need INPUT_DESIGN]
    read_sdc [need INPUT_SDC]
    set_propagated_clock [all_clocks]
    read_spef -corner slow [need INPUT_SPEF]
    read_spef -corner fast [need INPUT_SPEF]
    set_cmd_units -time ps

    # registers that capture each port group
    set groups [need INPUT_PORTS]
    puts [format "%-16s %6s %10s %10s %10s %10s" group regs "setup min" "hold out" "hold p10" "room >= 20"]
    foreach pattern $groups {
        set registers {}
        set setup_worst 1e9
        foreach path [find_timing_paths -from [get_ports $pattern] -path_delay max -corner slow \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
            set setup_worst [expr {min($setup_worst, [get_property $path slack])}]
        }
        if {[dict size $registers] == 0} {
            error "no register captures $pattern"
        }
        set hold_list {}
        foreach name [dict keys $registers] {
            set clock_pin [get_pins $name/CLK]
            set path [find_timing_paths -from $clock_pin -path_delay min -corner fast]
            if {[llength $path] == 0} {
                error "no path launched by $name"
            }
            lappend hold_list [get_property [lindex $path 0] slack]
        }
        set sorted [lsort -real $hold_list]
        set room 0
        foreach slack $sorted {
            if {$slack >= 20.0} {
                incr room
            }
        }
        puts [format "%-16s %6d %10.1f %10.1f %10.1f %10d" $pattern [llength $sorted] $setup_worst \
                  [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 10}]] $room]
    }
}

if {[catch {measure} message]} {
    puts "input_registers: FAIL, cannot run: $message"
    exit 2
}
exit 0

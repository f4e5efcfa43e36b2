# ============================================================================
# hold_paths.tcl: routed hold paths through hold buffers, by class
# ============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set hold_mode     [env_or HOLD_MODE func]
set margin   [env_or HOLD_MARGIN_PS 12]
set samples  [env_or HOLD_SAMPLES 5]

# ----------------------------------------------------------------------------
# Views at the fast corner
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
set libs [env_or HOLD_LIBS [concat \
    [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_2*.lib*]] \
    $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_32x46.lib]]
foreach lib $libs {
    read_liberty [need_file $lib]
}
set lefs [env_or HOLD_LEFS [concat $platform/lef/asap7_tech_1x_201209.lef \
    [lmap vt {L R SL} { set lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
    $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_32x46.lef]]
foreach lef $lefs {
    read_lef [need_file $lef]
}

# ----------------------------------------------------------------------------
# Single cells
# ----------------------------------------------------------------------------
# Each cell is driven by a BUFx2 and drives a BUFx2 input and 1 fF of wire.
# The delays are the library's, without the derates of the constraints.

if {$hold_mode eq "cells"} {
    set cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx4}
    set netlist [file join [env_or HOLD_WORK .] hold_cells.v]
    set out [open $netlist w]
    puts $out "module hold_cells ([join [concat [lmap c $cells {set x a_$c}] [lmap c $cells {set x y_$c}]] {, }]);"
    foreach cell $cells {
        puts $out "  input a_$cell;"
        puts $out "  output y_$cell;"
        puts $out "  wire in_$cell, out_$cell;"
        puts $out "  BUFx2_ASAP7_75t_R drive_$cell (.A(a_$cell), .Y(in_$cell));"
        puts $out "  ${cell}_ASAP7_75t_R cell_$cell (.A(in_$cell), .Y(out_$cell));"
        puts $out "  BUFx2_ASAP7_75t_R load_$cell (.A(out_$cell), .Y(y_$cell));"
    }
    puts $out "endmodule"
    close $out
    read_verilog $netlist
    link_design hold_cells

    create_clock -name virtual -period 1250
    set_input_delay 0 -clock virtual [all_inputs]
    set_output_delay 0 -clock virtual [all_outputs]
    set_input_transition 10 [all_inputs]
    set_load 1.0 [get_nets out_*]

    puts [format "%-10s %10s %10s %10s %10s %9s" cell rise_min fall_min rise_max fall_max load_fF]
    foreach cell $cells {
        set row {}
        foreach delay {min max} {
            foreach edge {rise fall} {
                set end [lindex [find_timing_paths -path_delay $delay -${edge}_through [get_pins cell_$cell/Y]] 0]
                set arrival {}
                foreach point [get_property $end points] {
                    dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
                }
                lappend row [expr {[dict get $arrival cell_$cell/Y] - [dict get $arrival cell_$cell/A]}]
            }
        }
        set load [expr {1.0 + [get_property [lindex [get_lib_pins */BUFx2_ASAP7_75t_R/A] 0] capacitance]}]
        puts [format "%-10s %10.2f %10.2f %10.2f %10.2f %9.2f" $cell {*}$row $load]
    }
    exit
}

# ----------------------------------------------------------------------------
# Routed design, parasitics and constraints
# ----------------------------------------------------------------------------

set design [need_file [env_or HOLD_DESIGN build/r1_0/base/6_final.def]]
set spef   [need_file [env_or HOLD_SPEF build/r1_0/signoff_base/parasitics/FF.spef]]
set sdc    [need_file [env_or HOLD_SDC flow/constraints/gsu_$hold_mode.sdc]]
read_def $design
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
# The port budgets ask for clock arrivals, after which the timer keeps the
# nets' reduced models, so the parasitics are read once more.
read_spef $spef
set_propagated_clock [all_clocks]
puts "design $design, parasitics $spef, constraints $sdc, mode $hold_mode"
report_worst_slack -min -digits 2

# ----------------------------------------------------------------------------
# Paths through hold buffers
# ----------------------------------------------------------------------------
# One path per endpoint, the worst of those through any hold buffer. A path
# is classed by its endpoint and startpoint in the order of the placed
# breakdown: SRAM pin, scan-in pin, input port, register.

set buffers [lsearch -all -inline -regexp [lmap cell [get_cells hold*] { get_full_name $cell }] {^hold\d+$}]
set through [get_pins -of_objects [get_cells $buffers] -filter "direction == output"]
puts "hold buffers [llength $buffers]"
set ends [find_timing_paths -path_delay min -through $through -group_path_count 1000000 -endpoint_path_count 1]
puts "endpoints [llength $ends]"

proc path_class {end} {
    set stop [get_property $end endpoint]
    set start [get_property $end startpoint]
    if {![$stop is_top_level_port]} {
        set master [[sta::sta_to_db_inst [$stop instance]] getMaster]
        if {[$master isBlock]} {
            return macro
        }
        if {[get_property $stop lib_pin_name] eq "SI"} {
            return scan_in
        }
    }
    if {[$start is_top_level_port]} {
        return input_port
    }
    return register
}

# {start arrival, buffers {name cell delay}} of a path's data points
proc path_buffers {end} {
    set found {}
    set previous {}
    set first {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first eq ""} {
            set first $arrival
        }
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set instance [get_full_name [$pin instance]]
            if {[regexp {^hold\d+$} $instance]} {
                lappend found [list $instance [get_property [$pin instance] ref_name] [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    list $first $found
}

proc median {values} {
    if {![llength $values]} {
        return 0.0
    }
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Functional mode also times the scan-in pins, through the SI hold check
# that has no condition, which is how the flow's repair saw them.
set classes [expr {$hold_mode eq "shift" ? {scan_in} : {macro scan_in input_port register}}]
foreach class $classes {
    set rows($class) {}
}
foreach end $ends {
    set class [path_class $end]
    if {$class ni $classes} {
        continue
    }
    lassign [path_buffers $end] first found
    lappend rows($class) [list [get_property $end slack] $end $first $found \
        [expr {[$end margin] * 1e12}] [expr {[$end target_clk_delay] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Summary by class
# ----------------------------------------------------------------------------

puts ""
puts "Hold repair target: slack $margin ps over the constraints' hold uncertainty (8 ps, 28 ps between clocks)"
puts [format "%-11s %9s %8s %8s %8s %9s %9s %9s %9s %9s %9s" \
    class endpoints buffers per_end max_end buf_ps hold_ps capture launch_d slack_min slack_med]
foreach class $classes {
    set counts {}
    set delays {}
    set holds {}
    set captures {}
    set starts {}
    set slacks {}
    set cells {}
    foreach row $rows($class) {
        lassign $row slack end first found hold capture
        lappend counts [llength $found]
        foreach buffer $found {
            lappend delays [lindex $buffer 2]
            dict incr cells [lindex $buffer 1]
        }
        lappend holds $hold
        lappend captures $capture
        lappend starts $first
        lappend slacks $slack
    }
    set total [tcl::mathop::+ 0 {*}$counts]
    puts [format "%-11s %9d %8d %8s %8d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $class [llength $rows($class)] $total \
        [median $counts] [tcl::mathfunc::max 0 {*}$counts] [median $delays] [median $holds] [median $captures] \
        [median $starts] [tcl::mathfunc::min {*}$slacks] [median $slacks]]
    set histogram {}
    foreach count $counts {
        dict incr histogram $count
    }
    puts "  buffers per endpoint: [lmap key [lsort -integer [dict keys $histogram]] { set x $key:[dict get $histogram $key] }]"
    puts "  buffer cells: $cells"
}
puts "Columns: buffers on the worst path per endpoint (median, max), median buffer delay from A to Y,"
puts "median library hold time, capture clock latency, data arrival at the first data pin, and slack, all ps."

# ----------------------------------------------------------------------------
# Worst and ordinary paths
# ----------------------------------------------------------------------------

sta::set_report_path_format full

# {launch capture {uncertainty crpr hold external clock_to_q} text}, ps, from the report
proc path_clocks {end} {
    with_output_to_variable text [list sta::report_path_end $end]
    set latencies {}
    set figures [dict create uncertainty 0 crpr 0 hold 0 external 0 clock_to_q 0]
    set lines [split $text "\n"]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$} $line -> increment time description]} {
            continue
        }
        switch -glob -- $description {
            "clock network delay*" { lappend latencies $increment }
            "*clock uncertainty" { dict set figures uncertainty $increment }
            "clock reconvergence pessimism" { dict set figures crpr $increment }
            "library hold time" { dict set figures hold $increment }
            "input external delay" { dict set figures external $increment }
        }
        # clock to output of the launching register, the line after its clock pin
        if {[llength $latencies] == 1 && [regexp {/CLK \(|/clk \(|/rclk \(|/wclk \(} $description]} {
            regexp {^\s*(-?\d+\.\d+)} [lindex $lines [expr {$index + 1}]] -> next
            dict set figures clock_to_q $next
        }
    }
    lassign [concat $latencies 0 0] launch capture
    list $launch $capture $figures $text
}

foreach class $classes {
    set sorted [lsort -real -index 0 $rows($class)]
    set count [llength $sorted]
    if {!$count} {
        continue
    }
    set picks {}
    for {set index 0} {$index < min(3, $count)} {incr index} {
        lappend picks worst $index
    }
    for {set sample 1} {$sample <= $samples} {incr sample} {
        lappend picks ordinary [expr {$sample * $count / ($samples + 1)}]
    }
    puts ""
    puts "== $class: $count endpoints"
    puts [format "%-8s %8s %8s %8s %8s %8s %7s %8s %8s %5s  %s" \
        pick slack launch capture c2q_in hold uncert required arrival bufs "buffers (cell ps)"]
    foreach {label index} $picks {
        lassign [lindex $sorted $index] slack end first found
        lassign [path_clocks $end] launch capture figures
        set required [expr {[$end data_required_time] * 1e12}]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set list [join [lmap buffer $found { format "%s %.1f" [string map {_ASAP7_75t {}} [lindex $buffer 1]] [lindex $buffer 2] }] ", "]
        # an input port shows its arrival instead
        set c2q [expr {[[get_property $end startpoint] is_top_level_port] ? $first : [dict get $figures clock_to_q]}]
        puts [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f %5d  %s" $label $slack $launch $capture \
            $c2q [dict get $figures hold] [dict get $figures uncertainty] $required $arrival [llength $found] $list]
        puts "         [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
    puts ""
    puts "Worst $class path:"
    puts [lindex [path_clocks [lindex $sorted 0 1]] 3]
}

# ============================================================================
# path_classes.tcl: setup endpoints of a stage by path class
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS_DIR_REPO)
set stage    $::env(STAGE)
set sdc      $::env(CLASS_SDC)
set margin   [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 20}]

source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $results/$stage.odb
source $platform/setRC.tcl

set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $sdc
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first class whose rule matches a path takes it. Port and cross-clock
# paths come first, since they cross every unit.

proc path_class {start end start_clock end_clock} {
    if {$start_clock ne $end_clock} {
        return "${start_clock}_to_${end_clock}"
    }
    if {![string match */* $start] || ![string match */* $end]} {
        return port
    }
    if {[string match */ENA $end] || [string match */SE $end]} {
        return memory_gate
    }
    if {[string match u_op_queue.u_queue_ram_* $start] && [string match g_lane* $end]} {
        return queue_read
    }
    if {[string match u_op_queue.* $end] || [string match u_op_queue.* $start]} {
        return queue
    }
    if {[string match u_issue.* $end]} {
        return issue_loop
    }
    if {[string match u_line_matrix.* $end]} {
        return line_matrix
    }
    if {[string match u_bank_* $end] || [string match u_response.* $end]} {
        return crossbar_to_banks
    }
    if {[string match g_lane* $end]} {
        return address_lanes
    }
    return other
}

# ----------------------------------------------------------------------------
# Endpoints below the margin
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $margin]
set classes {}
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_full_name [get_property $path_end startpoint_clock]]
    set end_clock   [get_full_name [get_property $path_end endpoint_clock]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end $start_clock $end_clock]
    dict lappend classes $class [list $slack $start $end]
}

puts [format "path classes of %s, %s, endpoints below %s ps" $stage [file tail $sdc] $margin]
puts [format "%-24s %8s %8s %10s" class failing below worst_ps]
foreach class [lsort [dict keys $classes]] {
    set items [lsort -real -index 0 [dict get $classes $class]]
    set failing 0
    foreach item $items {
        if {[lindex $item 0] < 0} {
            incr failing
        }
    }
    puts [format "%-24s %8d %8d %10.1f" $class $failing [llength $items] [lindex $items 0 0]]
}

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

foreach class [lsort [dict keys $classes]] {
    set worst [lindex [lsort -real -index 0 [dict get $classes $class]] 0]
    puts "\nworst path of class $class"
    report_checks -path_delay max -from [lindex $worst 1] -to [lindex $worst 2] \
        -fields {fanout cap slew} -digits 1
}

# ============================================================================
# check_placed.tcl: constraints, macros and supplies of a placed stage
# ============================================================================
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR_REPO)
set failures {}

source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $results/$::env(STAGE).odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An SDC query that matches nothing is only a warning of the timer, so every
# query is wrapped to count empty results while the files are read.

set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query original_$query
    proc $query {args} [format {
        set result [original_%1$s {*}$args]
        if {![llength $result]} {
            lappend ::empty_queries "%1$s $args"
        }
        return $result
    } $query]
}
set sdc_files {flow/constraints/gsu_flow.sdc flow/constraints/gsu_flow_800.sdc flow/constraints/gsu_func.sdc \
    flow/constraints/gsu_shift.sdc}
if {[info exists ::env(CHECK_SDC_FILES)]} {
    set sdc_files $::env(CHECK_SDC_FILES)
}
foreach sdc $sdc_files {
    read_sdc $sdc
    foreach query $empty_queries {
        lappend failures "$sdc: '$query' matches nothing"
    }
    set empty_queries {}

    check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops \
        -no_input_delay -no_output_delay > $results/check_setup.txt
    set report [open $results/check_setup.txt]
    set text [string trim [read $report]]
    close $report
    if {$text ne ""} {
        lappend failures "$sdc: check_setup: [lindex [split $text \n] 0]"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned ([$inst getOrient])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 20} {
    lappend failures "[llength $macros] macros, 20 planned"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }
}
# A global placement is not legal yet, so its cells reach no rail. They are
# legalized in this session only, then the grid is traced.
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_placed: FAIL $failure"
    }
    exit 1
}
puts "check_placed: PASS $::env(STAGE), [llength $macros] macros, constraints of [llength $sdc_files] files"

# ============================================================================
# hold_repair.tcl: hold repair on the routed, extracted design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# OpenRCX extracts the parasitics in an OpenROAD session on a DEF of the
# design, with the kit's via resistances, so the file is the one that sign-off
# reads. The place-and-route tool's own extraction gives some 13% more net
# capacitance, and read fast-corner hold up to 4 ps above sign-off at the
# memory inputs.

set extract_script {
    foreach lef $::env(EXTRACT_LEFS) {
        read_lef $lef
    }
    read_def $::env(EXTRACT_DEF)
    foreach {layer ohms} $::env(EXTRACT_CUTS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(EXTRACT_SPEF)
}

proc read_extracted {name} {
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(EXTRACT_DEF) $::env(OBJECTS_DIR)/$name.def
    set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
    set ::env(EXTRACT_CUTS) {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            lappend ::env(EXTRACT_CUTS) [$layer getName] [$layer getResistance]
        }
    }

    set script $::env(OBJECTS_DIR)/extract.tcl
    set file [open $script w]
    puts $file $::extract_script
    close $file

    write_def $::env(EXTRACT_DEF)
    file delete $::env(EXTRACT_SPEF)
    exec $::env(RCX_EXE) -exit -no_splash -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/$name.extract.log
    file delete $::env(EXTRACT_DEF)

    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(EXTRACT_SPEF)
    }

    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}

read_extracted 5_3_hold

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# A round repairs hold, legalizes only the cells that the repair added,
# resized or moved, routes their nets again and extracts the design again.
# The rerouted nets can read up to 2.5 ps worse than the repair's estimate
# of them, so rounds go on while hold misses the margin, three at most.

set margin $::env(ROUTED_HOLD_SLACK_MARGIN)
set round 1
while {$round <= 3 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $margin} {
    # cells before the repair
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # repair
    global_route -start_incremental
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    repair_timing -hold -hold_margin $margin {*}[env_var_or_empty HOLD_REPAIR_ARGS] -verbose

    # The repair leaves a register input below the margin where the driver
    # also feeds a setup-critical load, as the core reset synchronizer feeds
    # the AXI4-Lite readies. Each such pin takes a delay cell of its own,
    # which delays no other load. Output ports are left to the repair.
    set pin_cell HB1xp67_ASAP7_75t_R
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1] {
        if {[sta::time_sta_ui [$path slack]] >= $margin} {
            continue
        }
        set pin [[$path vertex] pin]
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        insert_buffer -buffer_cell $pin_cell -load_pins $pin -buffer_name hold_pin -net_name hold_pin
        puts "hold: round $round, a delay cell before [get_full_name $pin]"
    }
    set_dont_use $::env(DONT_USE_CELLS)

    # A weak delay cell left on a long net can break the slew limit.
    repair_design

    # changed cells
    set changed {}
    set added 0
    array unset is_changed
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            incr added
        } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        } else {
            continue
        }
        set is_changed($name) 1
    }
    puts "hold: round $round, [llength $changed] cells changed, $added of them added"

    # legalization of the changed cells
    set held {}
    foreach inst [$block getInsts] {
        if {![info exists is_changed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # routing of the changed nets
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "hold: round $round, [llength $nets] nets routed again"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_hold_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/hold_antennas.log
    if {![design_is_routed]} {
        error "hold: the design has unrouted nets"
    }

    read_extracted 5_3_hold
    incr round
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

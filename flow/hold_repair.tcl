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

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_hold.spef
read_spef $::env(RESULTS_DIR)/5_3_hold.spef

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell's master and place is noted first, so that only the cells that
# the repair adds, resizes or moves are legalized and their nets rerouted.

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) {*}[env_var_or_empty HOLD_REPAIR_ARGS] -verbose
set_dont_use $::env(DONT_USE_CELLS)

# A weak delay cell left on a long net can break the slew limit.
repair_design

set changed {}
set added 0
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
puts "hold: [llength $changed] cells changed, $added of them added"

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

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
puts "hold: [llength $nets] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_hold_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/hold_antennas.log
if {![design_is_routed]} {
    error "hold: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

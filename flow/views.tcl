# ============================================================================
# views.tcl: hand-off views of the final block
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR_REPO)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# A timing view is written with one corner loaded, because with several the
# fast view takes the slow corner's clock-to-output.

set corner_code [dict get {abstract SS constraints SS slow SS typical TT fast FF} [lindex [split $view :] 0]]
source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${corner_code}_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/gsu.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/gsu.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/gsu.spef
    file copy -force $results/6_final.gds $views/gsu.gds
    exit
}

# Constraints of one mode and grade, in a session of their own, with the
# budgets counted from this layout's mean clock arrival
if {[string match constraints:* $view]} {
    set name [lindex [split $view :] 1]
    read_spef $views/gsu.spef
    set ::clock_tree_built 1
    read_sdc flow/constraints/$name.sdc
    write_sdc $views/$name.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

read_spef $views/gsu.spef
set ::clock_tree_built 1
read_sdc flow/constraints/gsu_views.sdc
write_timing_model -library_name gsu_$view $views/gsu_$view.lib

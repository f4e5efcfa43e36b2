# ============================================================================
# timing_paths.tcl: worst paths of a saved stage at the slow corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR_REPO)
set stage $::env(STAGE)

source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $results/$stage.odb
source $platform/setRC.tcl

# Before the tree the clocks are ideal; after it the constraints follow it.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc flow/constraints/gsu_func.sdc
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group core_clk -fields {fanout cap slew} -digits 1
report_checks -path_delay max -path_group axil_clk -fields {fanout cap slew} -digits 1

# Half-period paths to the readies, which the core reset gates
report_checks -path_delay max -to [get_ports {axil_awready axil_wready axil_arready}] -group_path_count 3 \
    -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_ports axil_wready] -fields {fanout cap slew} -digits 1

# ============================================================================
# ir_drop.tcl: static drop of a saved stage, fed at M9
# ============================================================================
# Every M9 strap is held at the supply, as the integration notes assume, and
# each SRAM draws the power that the specification allots to it.

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR_REPO)
set reports $::env(REPORTS_DIR_REPO)
set stage $::env(STAGE)

source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macro_watts {fakeram7_64x256 2.0e-3 fakeregfile_32x46 0.8e-3}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
}

# ----------------------------------------------------------------------------
# Sources on the M9 straps
# ----------------------------------------------------------------------------

set unit [$block getDbUnitsPerMicron]
foreach {net volts} {VDD 0.63 VSS 0.0} {
    set sources [open $reports/$net.sources.csv w]
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $unit}]
            for {set y [$wire yMin]} {$y <= [$wire yMax]} {incr y [expr {4 * $unit}]} {
                puts $sources [format "%.3f, %.3f, 1.6, %.3f" $x [expr {double($y) / $unit}] $volts]
            }
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $reports/$net.sources.csv \
        -voltage_file $reports/$net.voltage.csv -error_file $reports/$net.grid.rpt
}

# ============================================================================
# pdn.tcl: power grid of gsu
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 carry no signals, so they form a dense mesh; each layer below is
# fed from above within about 11 um, which keeps the drop under the block's 2%.

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Upper straps spread evenly over the core, about the target pitch apart
proc even_strap {layer direction target width spacing track} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    if {$direction eq "vertical"} {
        set extent [expr {double([$core dx]) / $unit}]
    } else {
        set extent [expr {double([$core dy]) / $unit}]
    }
    set count [expr {max(2, round($extent / $target))}]
    set pitch [expr {round($extent / $count / $track) * $track}]
    set offset [expr {round(($pitch - $width) / 2 / $track) * $track}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
even_strap M7 vertical   21.6 0.544 0.096 0.064
even_strap M8 horizontal 10.8 1.6   1.0   0.080
even_strap M9 vertical   10.8 1.6   1.0   0.080

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cuts break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the whole macro. Wide M5 straps
# over each macro reach them, and the core grid's M6 straps cross those. With
# narrow straps a register file's 0.8 mW dropped 10 mV on them alone.

set queue_masters {}
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[string match fakeregfile* [$master getName]]} {
        set masters bank_masters
    } else {
        set masters queue_masters
    }
    if {[$master getName] ni [set $masters]} {
        lappend $masters [$master getName]
    }
}

# Queue SRAMs
define_pdn_grid -name sram -macro -cells $queue_masters -voltage_domains CORE \
    -halo {1 1 1 1} -orient {R0 MY MX R180}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch $::env(PDN_QUEUE_PITCH) -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Lane banks
# A bank draws about 5 mW at the workload's activity, all of it through the
# two M6 straps over it. Fed sideways from the core's M7 straps 21.6 um apart,
# those dropped 30 mV, so narrow M7 straps over each bank bring the M8 mesh
# straight down to it (12 mV in all).
define_pdn_grid -name bank -macro -cells $bank_masters -voltage_domains CORE \
    -halo {1 1 1 1} -orient {R0 MY MX R180}
add_pdn_stripe -grid bank -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid bank -layer M7 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

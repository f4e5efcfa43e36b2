# ============================================================================
# cts_post.tcl: SRAM clock pins on the tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the nearest core_clk register.

set core_registers {}
set chains [open $::env(SCAN_CHAINS_FILE)]
set clock ""
foreach line [split [read $chains] \n] {
    if {[regexp {^chain \d+ (\S+)} $line -> clock]} {
        continue
    }
    if {$clock eq "core_clk" && $line ne ""} {
        lappend core_registers [$block findInst $line]
    }
}
close $chains

foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach register $core_registers {
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $register
        }
    }
    $iterm connect [[$best findITerm CLK] getNet]
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins on register leaves"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists
# only now: the constraints are read again.

set ::clock_tree_built 1
read_sdc $::env(GSU_SDC)
estimate_parasitics -placement
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

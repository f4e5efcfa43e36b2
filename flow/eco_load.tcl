# ============================================================================
# eco_load.tcl: spliced DEF of an ECO stage into its database
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "eco: [$net getName] has no wire"
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted nets of the spliced DEF have no wire"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

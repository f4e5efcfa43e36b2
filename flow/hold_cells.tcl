# ============================================================================
# hold_cells.tcl: hold delay cells for hold repair alone
# ============================================================================
# The platform bars the kit's HB delay cells with every other xp67 cell.
# The stage's repair is split into its setup and hold calls, and the delay
# cells are freed for the hold call only, so that no setup repair or
# buffering uses them.

set ::hold_cells [get_lib_cells $::env(HOLD_CELLS)]

if {[info commands repair_timing_setup_hold] eq ""} {
    rename repair_timing_helper repair_timing_setup_hold
}

proc repair_timing_helper {args} {
    repair_timing_setup_hold -setup {*}$args
    unset_dont_use $::hold_cells
    repair_timing_setup_hold -hold {*}$args {*}[env_var_or_empty HOLD_REPAIR_ARGS]
    set_dont_use $::hold_cells
}

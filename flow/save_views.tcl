# ============================================================================
# save_views.tcl: DEF and netlist of a saved stage
# ============================================================================

set results $::env(RESULTS_DIR_REPO)
set stage $::env(STAGE)

read_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$stage.v

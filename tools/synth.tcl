# ============================================================================
# synth.tcl: gatesyn synthesis of gsu at the slow corner
# ============================================================================
# Run from the repository root as: gatesyn tools/synth.tcl
# The make include tools/flow.mk exports every variable read here.

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synthesis needs $name"
    }
    return [string trim $::env($name)]
}

set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS]
set stages    [setting SYNTH_STAGES]
file mkdir $reports [file dirname $netlist]

set_thread_count [setting NUM_CORES]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells of the slow corner, LVT and RVT ahead of SLVT, macros last.

read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_RC_TCL]

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none
set_design_rules -keep_tap_names

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}[setting RTL_FILES]

# Registers keep their names and are never joined or dropped as constant, so
# that the sign-off rtl check and the equivalence checker pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_layout_estimate -figures "leak_price [setting SYNTH_LEAK_PRICE]"

# A patch module has no clock and is synthesized without constraints.
if {[string trim $::env(SYNTH_SDC)] ne ""} {
    read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort [setting SYNTH_EFFORT] -stages $stages

write_netlist $netlist
report_cell_usage > $reports/synth_cells.txt
report_estimate   > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_design_area > $reports/synth_area.txt

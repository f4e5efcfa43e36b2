# ============================================================================
# gsu_synth.sdc: synthesis constraints of gsu, 800 MHz grade
# ============================================================================

# Synthesis keeps the 800 MHz grade. The outline is sized from the
# synthesized area at 46% starting utilization, and a netlist synthesized
# against the 900 MHz constraints was 1.2% larger and needed 45,395 um2,
# above the released 45,070. The layout flow closes the 900 MHz grade from
# this netlist (runs t01 and t04).
set gsu_mode  func
set gsu_grade 800
set flow_scan_free 1
source flow/constraints/gsu_common.sdc

# ============================================================================
# gsu.toml: sign-off configuration of the gsu block
# ============================================================================

include = "signoff/gsu.limits.toml"
design  = "design.json"
patience = 3

[vars]
synth   = "build/flow/synth/gsu.v"
results = "build/flow/results/asap7/gsu/base"

[files]
synth = "$synth"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/gsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gsu_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/sram/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched in the layout; the RTL only declares the ports"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_axil_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

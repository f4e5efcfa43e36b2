# ============================================================================
# gsu_block.toml: design, memories and structure shared by all configurations
# ============================================================================
# The configurations of both revisions at both speed grades include this
# file and set the synth and results variables.

[files]
synth = "$synth"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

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
# Supply
# ----------------------------------------------------------------------------

# The parent keeps 1% of the 3% static drop between its supply and the M9
# pins of the block, so the block's own drop is held to 2%.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp"]
reason = "the slave answers every transfer with OKAY, as the interface specification's AXI4-Lite section states"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are word-aligned, so address bits 1 to 0 are ignored"

[[allow]]
what   = "unread_input"
names  = [
           "axil_wdata[3]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]",
           "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]",
           "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]",
           "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]",
           "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]",
           "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
           "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]",
           "axil_wstrb[3]"
]
reason = "every writable register bit lies in byte 0, bits 2 to 0; the rest are reserved and ignore writes"

[[allow]]
what   = "unread_input"
names  = [
           "sch_base[48]", "sch_base[49]", "sch_base[50]", "sch_base[51]", "sch_base[52]",
           "sch_base[53]", "sch_base[54]", "sch_base[55]", "sch_base[56]", "sch_base[57]",
           "sch_base[58]", "sch_base[59]", "sch_base[60]", "sch_base[61]", "sch_base[62]",
           "sch_base[63]"
]
reason = "element addresses are 48 bits wide, so base bits 63 to 48 are ignored"

# ============================================================================
# node_slice_b0.toml : revision B0 sign-off of the node context slice
# ============================================================================

include = "signoff/node_slice_b0.limits.toml"
design  = "designs/node_slice.json"

# Equivalence compares the B0 layout with the netlist frozen with A0
[files]
synth = "build/node_slice/a0_frozen/node_slice.synth.v"
def   = "build/node_slice/b0/final/node_slice.def"
gds   = "build/node_slice/b0/final/node_slice.gds"

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------

# The grid is checked by the ECO's own comparison of the supply wires, since
# it shares M1 to M6 with the signal routing
[frozen]
start  = "build/node_slice/a0_frozen/node_slice.def"
keep   = ["logic", "pins", "outline", "clock_tree"]
reason = "after netlist freeze only sizes, threshold swaps, buffers and cell moves may change"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships a typical view alone; its own model has the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/node_slice.sdc"]
vars = { CORE_PERIOD_PS = "1023.9" }

[[mode]]
name = "shift"
sdc  = ["constraints/node_slice.sdc"]

# ----------------------------------------------------------------------------
# Power at the B0 period
# ----------------------------------------------------------------------------

# The workload runs the clock at the B0 period, which the plusarg given here
# sets ahead of the design's own
[power]
workload = "test=workload +period_ns=1.0239"

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# Registers on both sides of a partition port keep 35% of the period each,
# and the top's channel between the two pins has the other 30%.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["op_*", "res_*", "vrd_*", "ack_*", "cfg_*", "init_done", "rst_n", "slice_id*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer and its clock gates take scan_en as test enable, so this port of the common partition interface is unread"

[[allow]]
what   = "unread_input"
names  = ["cfg_req_wdata[2]", "cfg_req_wdata[3]", "cfg_req_wdata[7]", "cfg_req_wdata[12]",
          "cfg_req_wdata[13]", "cfg_req_wdata[14]", "cfg_req_wdata[15]", "cfg_req_wdata[16]",
          "cfg_req_wdata[17]", "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]",
          "cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]",
          "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]",
          "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "COALESCE is the slice's only register on the cfg bus, and its fields take bits 1:0, 6:4 and 11:8 of the write data"

# ============================================================================
# msg_unit_b0.toml : revision B0 sign-off of the endpoint and message partition
# ============================================================================

include = "signoff/msg_unit_b0.limits.toml"
design  = "designs/msg_unit.json"

# Equivalence compares the B0 layout with the netlist frozen with A0
[files]
synth = "build/msg_unit/a0_frozen/msg_unit.synth.v"
def   = "build/msg_unit/b0/final/msg_unit.def"
gds   = "build/msg_unit/b0/final/msg_unit.gds"

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------

# The grid is checked by the ECO's own comparison of the supply wires, since
# it shares M1 to M6 with the signal routing
[frozen]
start  = "build/msg_unit/a0_frozen/msg_unit.def"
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
sdc  = ["constraints/msg_unit.sdc"]
vars = { CORE_PERIOD_PS = "1023.9" }

[[mode]]
name = "shift"
sdc  = ["constraints/msg_unit.sdc"]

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
name       = ["op_*", "vrd_*", "cfg_*", "init_done", "rst_n"]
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
names  = ["cfg_req_wdata[2]", "cfg_req_wdata[3]", "cfg_req_wdata[4]", "cfg_req_wdata[5]",
          "cfg_req_wdata[6]", "cfg_req_wdata[7]", "cfg_req_wdata[8]", "cfg_req_wdata[9]",
          "cfg_req_wdata[10]", "cfg_req_wdata[11]", "cfg_req_wdata[12]", "cfg_req_wdata[13]",
          "cfg_req_wdata[14]", "cfg_req_wdata[15]", "cfg_req_wdata[16]", "cfg_req_wdata[17]",
          "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]",
          "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]",
          "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]",
          "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "ADMISSION entries are the partition's only writable registers on the cfg bus, and they take bits 1:0 of the write data"

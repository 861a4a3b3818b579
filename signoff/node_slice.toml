# ============================================================================
# node_slice.toml : sign-off of the node context slice
# ============================================================================

include = "signoff/node_slice.limits.toml"
design  = "designs/node_slice.json"

[files]
synth = "build/node_slice/synth/node_slice.v"
def   = "build/node_slice/final/node_slice.def"
gds   = "build/node_slice/final/node_slice.gds"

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

[[mode]]
name = "shift"
sdc  = ["constraints/node_slice.sdc"]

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

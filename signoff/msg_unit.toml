# ============================================================================
# msg_unit.toml : sign-off of the endpoint and message partition
# ============================================================================

include = "signoff/msg_unit.limits.toml"
design  = "designs/msg_unit.json"

[files]
synth = "build/msg_unit/synth/msg_unit.v"
def   = "build/msg_unit/final/msg_unit.def"
gds   = "build/msg_unit/final/msg_unit.gds"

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

[[mode]]
name = "shift"
sdc  = ["constraints/msg_unit.sdc"]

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

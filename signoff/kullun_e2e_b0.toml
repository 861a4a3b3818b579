# ============================================================================
# kullun_e2e_b0.toml : revision B0 sign-off of the top level
# ============================================================================

include = ["signoff/kullun_e2e_b0.limits.toml", "signoff/kullun_e2e.sources.toml"]
design  = "designs/kullun_e2e.json"

# The top carries five hardened blocks, so its tools get twice the time
patience = 2

# Equivalence compares the B0 layout with the netlist frozen with A0
[files]
synth = "build/kullun_e2e/a0_frozen/kullun_e2e.synth.v"
def   = "build/kullun_e2e/b0/final/kullun_e2e.def"
gds   = "build/kullun_e2e/b0/final/kullun_e2e.gds"

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply mesh alone, so their wires and the cuts to them
# must be those of A0; below M8 the grid shares its layers with signal wires
[frozen]
start  = "build/kullun_e2e/a0_frozen/kullun_e2e.def"
keep   = ["logic", "pins", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "after netlist freeze only sizes, threshold swaps, buffers and cell moves may change"

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

# The kit ships a typical view alone; its own model has the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# The partitions enter by their B0 views and layouts, and their B0 sign-off runs
[[macro]]
name   = "node_slice"
lef    = "build/node_slice/b0/views/node_slice.lef"
gds    = "build/node_slice/b0/final/node_slice.gds"
lib    = { slow = "build/node_slice/b0/views/node_slice_slow.lib", typical = "build/node_slice/b0/views/node_slice_typ.lib", fast = "build/node_slice/b0/views/node_slice_fast.lib" }
report = "build/signoff/node_slice_b0.whole/report.json"

[[macro]]
name   = "msg_unit"
lef    = "build/msg_unit/b0/views/msg_unit.lef"
gds    = "build/msg_unit/b0/final/msg_unit.gds"
lib    = { slow = "build/msg_unit/b0/views/msg_unit_slow.lib", typical = "build/msg_unit/b0/views/msg_unit_typ.lib", fast = "build/msg_unit/b0/views/msg_unit_fast.lib" }
report = "build/signoff/msg_unit_b0.whole/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kullun_e2e.sdc"]
vars = { CORE_PERIOD_PS = "1023.9" }

# The shift mode bounds the crossings by one core period too
[[mode]]
name = "shift"
sdc  = ["constraints/kullun_e2e.sdc"]
vars = { CORE_PERIOD_PS = "1023.9" }

# ----------------------------------------------------------------------------
# Power at the B0 period
# ----------------------------------------------------------------------------

# The workload runs the clock at the B0 period, which the plusarg given here
# sets ahead of the design's own
[power]
workload = "test=workload +period_ns=1.0239"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# The RTL ties the partitions' scan inputs to 0, and the stitch feeds them from
# the chains. With scan_en at 0 every partition ignores them, which its own
# equivalence run proves.
[[inserted]]
hold   = { "u_msg/scan_in*" = 0, "u_slice*/scan_in*" = 0 }
stage  = "layout"
reason = "the top's chains are stitched through the partitions' scan inputs after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted at once and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset, asserted at once and released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode holds both synchronized resets released in shift, so the raw resets only clear the synchronizer stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.request*"]
reason = "ring request into the core, held until acknowledged and taken through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.ring_acknowledge*"]
reason = "core acknowledge back to the ring, a level taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_station.access_write*", "u_ring_station.address_buffer*", "u_ring_station.data_buffer*"]
reason = "access held by the ring side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.ring_error*", "u_register_block.ring_rdata*"]
reason = "response held by the core from before the acknowledge rises until the request falls"

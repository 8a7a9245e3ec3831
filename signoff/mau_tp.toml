# ============================================================================
# mau_tp.toml : partition sign-off configuration
# ============================================================================

include = "signoff/mau_tp.limits.toml"
design = "designs/mau_tp.json"

# The constraint audit of each mode runs on one core, and under a loaded
# machine the partition's took over the hour that a patience of 3 allows
# (run signoff-tp-6).
patience = 5

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/mau_tp/synth.v"
def   = "$build/mau_tp/final.def"
gds   = "$build/mau_tp/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mau_tp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mau_tp_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets, one set for the N, FN, FS and S placements
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "lkp_valid*"
modes     = ["func"]
input_ns  = [-0.020, 0.360]

[[timing.port]]
name      = "lkp_data*"
modes     = ["func"]
input_ns  = [-0.020, 0.360]

[[timing.port]]
name      = "lkp_ready"
modes     = ["func"]
output_ns = [-0.020, 0.325]

[[timing.port]]
name      = "fch_ready"
modes     = ["func"]
input_ns  = [-0.020, 0.360]

[[timing.port]]
name      = "fch_valid*"
modes     = ["func"]
output_ns = [-0.020, 0.325]

[[timing.port]]
name      = "fch_data*"
modes     = ["func"]
output_ns = [-0.020, 0.325]

[[timing.port]]
name      = "miss_*"
modes     = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name     = "rsp_*"
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name     = "ntf_*"
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name     = "core_rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.2]

[[timing.port]]
name     = "ring_rst_n"
modes    = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.030, 0.300]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the flops after the floorplan, and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_ring_node.u_core_up_sync.first_stage*"]
reason = "the core reset level reaches the ring clock through a two-flop synchronizer (sync_bit)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
reason = "the core reset is a synchronous reset of the core clock, timed by its input delay at every core register; the top drives it from its own reset synchronizer in the core clock, so these paths are no crossings"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_line*", "u_ring_node.acknowledge*", "u_ring_node.snapshot_toggle", "u_ring_node.snapshot_taken"]
reason = "handshake lines and snapshot toggles reach the other clock through a two-flop synchronizer (sync_bit)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_*", "u_ring_node.snapshot_hit*", "u_ring_node.snapshot_miss*", "u_ring_node.snapshot_status*"]
reason = "write requests and counter snapshots are held in their own clock until a synchronized handshake or toggle enables their capture"

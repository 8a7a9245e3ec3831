# ============================================================================
# mau.toml : top-level sign-off configuration
# ============================================================================

include = ["signoff/mau.limits.toml", "signoff/mau_bumps.toml"]
design = "designs/mau.json"

# The constraint audit of each mode runs on one core, and under a loaded
# machine the partition's took over the hour that a patience of 3 allows
# (run signoff-tp-6).
patience = 5

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/mau/synth.v"
def   = "$build/mau/final.def"
gds   = "$build/mau/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mau_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mau_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partition and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "mau_tp"
lef  = "$build/mau_tp/views/mau_tp.lef"
gds  = "$build/mau_tp/final.gds"
lib  = { slow = "$build/mau_tp/views/mau_tp_slow.lib", typical = "$build/mau_tp/views/mau_tp_typical.lib", fast = "$build/mau_tp/views/mau_tp_fast.lib" }

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan ports carry functional paths from the chain ends, so they keep a budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.267]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the flops after the floorplan, and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and reaches only its own two-flop synchronizer (reset_sync), and through the test bypass each leaf's root flop, which feeds one flop alone"

# The partition is a hardened block here, so its own crossing check proves
# the synchronizer behind this pin.
[[crossing]]
scheme = "other"
from   = ["u_core_reset.rst_n"]
to     = ["u_tp*.core_rst_n"]
reason = "the core reset leaf is a core clock register; inside each partition it resets core registers synchronously and reaches the ring clock only through the ring node's two-flop synchronizer (u_ring_node.u_core_up_sync), which the partition's crossing check verifies"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "top_bank_table"
text   = ["default: begin"]
reason = "state holds five of its eight codes and flush_state three of its four, and reset and every other item write only named codes"

[[coverage.exclude]]
module = "top_bank_table"
text   = ["if (written && written_entry == 2'(entry)) begin"]
reason = "an entry leaves ENTRY_GRANTED at the next edge, because top_bank registers the same fill into s2_fill and s2_fill_entry at its grant edge, on a clock that fill_valid keeps running"

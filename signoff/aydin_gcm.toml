# ============================================================================
# aydin_gcm.toml
# Sign-off configuration of the aydin_gcm block
# ============================================================================

include = "signoff/aydin_gcm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth.v"
odb   = "build/final.odb"
gds   = "build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement in the layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the ring domain's part of a scan chain starts and ends"

# ----------------------------------------------------------------------------
# Ports the locked budgets leave open
# ----------------------------------------------------------------------------

# scan pins in func mode: the top level drives and reads them only in shift,
# so they take the budget of the seed pins beside them
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# clocks, resets and scan pins in func mode: the locked driver and load
[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

# scan shift at 10 ns: every port gets a fifth of the period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

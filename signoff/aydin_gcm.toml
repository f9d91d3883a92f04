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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.port_stage1_n", "u_core_reset.port_stage2_n", "u_core_reset.core_stage1_n"]
modes  = ["func"]
reason = "the core reset is asserted at any time and released through the two-flop synchronizers of reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.port_stage1_n", "u_ring_reset.port_stage2_n", "u_ring_reset.core_stage1_n"]
modes  = ["func"]
reason = "the ring reset is asserted at any time and released through the two-flop synchronizers of reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_q", "u_ring.ack_q", "u_core_reset.core_stage2_n"]
reason = "the ring request, the core acknowledge and the core's reset state are levels held until the other side answers, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cross_op", "u_ring.flow_select", "u_ring.g_iv[*].value", "u_ring.frame_data"]
to     = ["u_ring.capture_op", "u_ring.capture_flow", "u_ring.capture_wdata", "u_ring.capture_reseed"]
reason = "ring-side request words held from the request's rise until the acknowledge falls; the core captures them through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.response_high", "u_ring.response_low"]
to     = ["u_ring.g_iv[*].value", "u_ring.frame_data", "u_ring.frame_header"]
reason = "core-side response words held from the acknowledge's rise until the request falls; the ring side loads them only once the synchronized acknowledge is high, the error bit of a revoke's answer among them"

# ----------------------------------------------------------------------------
# Ports the locked budgets leave open
# ----------------------------------------------------------------------------

# scan pins in func mode: the specification gives them no budget, since the
# top level drives and reads them only in shift
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]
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

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "gcm_key_load"
text   = ["else if (rst)"]
reason = "rst and rst_port_n are released at the same clk edge by two flops each from the same rst_n, and rst asserts two edges after rst_port_n, so rst is never high while rst_port_n is high; only a metastable split of the two synchronizers in silicon reaches this term"

[[coverage.exclude]]
module = "gcm_seq_hash"
text   = ["if (h_ready) begin"]
reason = "the hash unit asks for the next subkey only after the previous packet's tag, which follows the multiplier's finish by two cycles, and the subkey re-share buffer refills within two cycles of a take, so h_ready is always high in HASH_SUBKEY"

[[coverage.exclude]]
module = "ring_slave"
text   = ["end else if (~ack_sync) begin"]
reason = "RING_WAIT is entered at least eight ring_clk cycles after req_q last fell (a response sent and a new frame received, or a ring reset, lie between), while ack_q falls within four clk cycles of req_q and ack_sync two ring_clk edges later, so ack_sync is always low there at the specified clocks"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed small views equal the ones that make views just
# built. The manifest is left out, since it names the commit that built the
# views.
[[rebuilt]]
committed = "handoff/aydin_gcm.lef"
built     = "build/views/aydin_gcm.lef"

[[rebuilt]]
committed = "handoff/aydin_gcm_*.lib"
built     = "build/views/aydin_gcm_*.lib"

[[rebuilt]]
committed = "handoff/aydin_gcm_*.sdc"
built     = "build/views/aydin_gcm_*.sdc"

[[rebuilt]]
committed = "handoff/south_pin_order.txt"
built     = "build/views/south_pin_order.txt"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "key_shares_joined"
build   = "python3.11 tests/faults/mix_key_shares.py build/final.v"
command = "make check-shares-final"
says    = "holds every share of key_stored"
needs   = ["build/final.v"]

[[fault]]
name    = "scan_list_swapped"
build   = "python3.11 tests/faults/swap_chain_cells.py build/scan_chains_placed.txt"
command = "make -o global_place check-scan"
says    = "chain 0 differs from the chain list"
needs   = ["build/global_place.odb", "build/synth.v"]

[[fault]]
name    = "clock_root_on_m3"
build   = "openroad -no_splash -exit tests/faults/clock_root_on_m3.tcl"
command = "make check-clock-layers"
says    = "trunk nets leave M6 and M7"
needs   = ["build/final.odb"]
release = true

[[fault]]
name    = "weak_clock_buffer"
build   = "openroad -no_splash -exit tests/faults/weak_clock_buffer.tcl"
command = "make check-clock-tree"
says    = "check_clock_tree: FAIL"
needs   = ["build/final.odb"]
release = true

[[fault]]
name    = "ff_view_from_ss"
build   = "cp handoff/aydin_gcm_ss.lib handoff/aydin_gcm_ff.lib"
command = "make check-models"
says    = "check_models: FAIL at fast"
needs   = ["build/final.odb"]
release = true

[[fault]]
name    = "south_pins_swapped"
build   = "python3.11 tests/faults/swap_south_pins.py handoff/aydin_gcm.lef"
command = "make check-pins"
says    = "south edge differs"
needs   = ["build/final.gds", "build/final.v"]
release = true
